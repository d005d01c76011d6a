# Top placement

source flow/common.tcl
set_thread_count $::env(TOP_THREADS)
set design kagu_rxe
set build_dir build/$design
set views $::env(BANK_VIEWS)
set reports $build_dir/reports
file mkdir $reports

# Read the floorplan
read_corners $corners
foreach corner $corners {
  if { [file exists $views/rxe_bank_$corner.lib] } {
    read_bank_view $views $corner
  } else {
    puts "No $corner timing view of rxe_bank yet, paths into the banks are untimed"
  }
}
read_db $build_dir/2_floorplan.odb
read_constraints
set_platform_rc
set_repair_cells
set_routing_layers -signal M2-M7 -clock M4-M7

# Buffer the ports
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

proc is_register { inst } {
  set master [$inst getMaster]
  return [expr { [$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]] }]
}

# Find the broadcast register
# It drives the nets that every bank reads on its north face, each through
# an inverter or buffer. Each item is the register and the cells behind it.
proc broadcast_registers { banks } {
  set first [lindex $banks 0]
  set middle [expr { ([[$first getBBox] yMin] + [[$first getBBox] yMax]) / 2 }]
  set found {}
  foreach pin [$first getITerms] {
    set net [$pin getNet]
    if { ![$pin isInputSignal] || $net eq "NULL" || [[$pin getBBox] yMin] < $middle } {
      continue
    }
    set readers [lmap load [$net getITerms] { expr { [[$load getInst] getMaster] eq [$first getMaster] ? 1 : [continue] } }]
    if { [llength $readers] < [llength $banks] } {
      continue
    }
    set cells {}
    while { [set driver [net_driver $net]] ne "" } {
      set inst [$driver getInst]
      if { [is_register $inst] } {
        lappend found [concat [list $inst] $cells]
        break
      }
      set inputs [lmap input [$inst getITerms] { expr { [$input isInputSignal] ? $input : [continue] } }]
      if { [llength $inputs] != 1 || [llength $cells] > 3 } {
        break
      }
      lappend cells $inst
      set net [[lindex $inputs 0] getNet]
    }
  }
  return [lsort -unique -index 0 $found]
}

# Registers reached from nets through at most four levels of logic
proc registers_after { nets } {
  set seen {}
  set found {}
  for { set level 0 } { $level < 5 && [llength $nets] } { incr level } {
    set next {}
    foreach net $nets {
      foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if { ![$pin isInputSignal] || [dict exists $seen $inst] } {
          continue
        }
        dict set seen $inst 1
        if { [is_register $inst] } {
          if { ![[$inst getMaster] isBlock] } {
            lappend found [list $inst]
          }
          continue
        }
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# Spread registers over a box in um, each with its cells beside it
# Every other row is used, and the cells are fixed while the rest is placed.
# A stagger shifts each row by a fraction of the column step, so that the
# registers of successive rows do not share a column.
proc anchor_registers { items box name { stagger 1 } } {
  lassign $box x0 y0 x1 y1
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row [ord::microns_to_dbu 0.27]
  set site [ord::microns_to_dbu 0.054]
  set bottom [expr { [$core yMin] + (([ord::microns_to_dbu $y0] - [$core yMin] + $row - 1) / $row) * $row }]
  set rows [expr { max(1, ([ord::microns_to_dbu $y1] - $bottom) / (2 * $row)) }]
  set per_row [expr { int(ceil([llength $items] / double($rows))) }]
  set step [expr { ([ord::microns_to_dbu $x1] - [ord::microns_to_dbu $x0]) / max(1, $per_row) }]
  set index 0
  foreach item $items {
    set y [expr { $bottom + 2 * $row * ($index / $per_row) }]
    set x [expr { [ord::microns_to_dbu $x0] + $step * ($index % $per_row) + ($step / $stagger) * (($index / $per_row) % $stagger) }]
    foreach inst $item {
      set x [expr { [$core xMin] + (($x - [$core xMin]) / $site) * $site }]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set x [expr { $x + [[$inst getMaster] getWidth] }]
    }
    incr index
  }
  puts [format "%s: %d registers over %.1f to %.1f um by %.1f to %.1f um, %d rows of %d" \
    $name [llength $items] $x0 $x1 $y0 $y1 $rows $per_row]
  return [concat {*}$items]
}

# Anchor the registers at the bank boundary
# The broadcast register stands at mid-row in the north strip, so that no bank
# pin is more than about 300 um from it. The return register stands at the
# east end of the row beside the last bank, and the east register behind it in
# the east region. The skid buffer fills the west margin beside the receive
# pins. They are found by their connections to the banks and ports.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { ord::dbu_to_microns $value }]
set bank_insts [lsort -dictionary -index 0 [lmap inst [$block getInsts] {
  expr { [[$inst getMaster] getName] eq "rxe_bank" ? [list [$inst getName] $inst] : [continue] } }]]
set bank_insts [lmap item $bank_insts { lindex $item 1 }]
set bank_boxes [lmap inst $bank_insts { lmap value [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] \
  [[$inst getBBox] xMax] [[$inst getBBox] yMax]] { ord::dbu_to_microns $value } }]
lassign [lindex $bank_boxes 0] row_x0 row_y0
lassign [lindex $bank_boxes end] - - row_x1 row_y1
set middle [expr { ([lindex $bank_boxes 1 2] + [lindex $bank_boxes 2 0]) / 2 }]
set broadcast [broadcast_registers $bank_insts]
set anchored {}

set return_nets [lmap inst [$block getInsts] {
  expr { [string match return_or_*_3 [$inst getName]] ? [[$inst findITerm Y] getNet] : [continue] } }]
set return_registers [registers_after $return_nets]
lappend anchored {*}[anchor_registers $return_registers \
  [list [expr { $row_x1 - 36 }] [expr { [lindex $core_box 1] + 2 }] [expr { $row_x1 + 2 }] [expr { $row_y0 - 2 }]] \
  "Return register"]
set east_registers [registers_after [lmap item $return_registers { [[lindex $item 0] findITerm QN] getNet }]]
lappend anchored {*}[anchor_registers $east_registers \
  [list [expr { $row_x1 + 4 }] [expr { [lindex $core_box 1] + 2 }] [expr { [lindex $core_box 2] - 6 }] [expr { $row_y0 + 24 }]] \
  "East register"]

set receive_ports [lmap bterm [$block getBTerms] {
  expr { [string match rx_* [$bterm getName]] && [$bterm getNet] ne "NULL" ? [$bterm getNet] : [continue] } }]
set skid_items [registers_after $receive_ports]
set skid_cells [anchor_registers $skid_items \
  [list [expr { [lindex $core_box 0] + 0.2 }] $row_y0 [expr { $row_x0 - 2.5 }] $row_y1] \
  "Receive skid buffer"]
lappend anchored {*}$skid_cells

# Lead the skid buffer's outputs over the banks
# The skid buffer in the west margin feeds the broadcast register at mid-row
# in the north strip. In run top-08 placement put the repeaters of these 640
# nets along the north strip, where they met the broadcast's own 1,280 wires
# to the banks' north faces, and the trial route overflowed by 1,089 there.
# Each such net gets three fixed repeaters before global placement, one at
# the east side of the margin and one in each of the first two channels, all
# at one height near its skid bits, so that it crosses the first two
# banks on M6 and rises in the second channel to the broadcast register. The
# nets up to the last repeater are dont_touch, since a repeater added over a
# bank would be legalized far from the wire, and the repeaters become
# dont_touch once their supplies are connected, since repair would otherwise
# strip them. The first repeater stands beside the skid multiplexer, whose
# one-x output reached the first channel with a 500 ps slew in a trial.
# The repeaters are BUFx12f. With BUFx4f each segment cost about 125 ps, and
# repair buffered 214 of the last segments halfway up the second channel.
set skid_registers {}
foreach inst $skid_cells {
  dict set skid_registers $inst 1
}

# Heights of the skid registers that a cell reads within a few levels of logic
proc skid_heights { inst skid_registers depth } {
  set heights {}
  foreach pin [$inst getITerms] {
    if { ![$pin isInputSignal] || [$pin getNet] eq "NULL" || [set source [net_driver [$pin getNet]]] eq "" } {
      continue
    }
    set cell [$source getInst]
    if { [dict exists $skid_registers $cell] } {
      lappend heights [lindex [$cell getLocation] 1]
    } elseif { $depth > 1 && ![is_register $cell] } {
      lappend heights {*}[skid_heights $cell $skid_registers [expr { $depth - 1 }]]
    }
  }
  return $heights
}

set lead_x [list [ord::microns_to_dbu [expr { $row_x0 - 3.0 }]] \
  [ord::microns_to_dbu [expr { ([lindex $bank_boxes 0 2] + [lindex $bank_boxes 1 0]) / 2 }]] \
  [ord::microns_to_dbu [expr { ([lindex $bank_boxes 1 2] + [lindex $bank_boxes 2 0]) / 2 }]]]
set repeater_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set leads {}
set unled {}
foreach item $broadcast {
  set load [[lindex $item 0] findITerm D]
  set driver [net_driver [$load getNet]]
  set heights {}
  if { $driver ne "" && [llength [[$load getNet] getITerms]] == 2 } {
    set heights [skid_heights [$driver getInst] $skid_registers 2]
  }
  if { [llength $heights] } {
    lappend leads [list $load $driver [expr { [tcl::mathop::+ {*}$heights] / double([llength $heights]) }] $item]
  } else {
    lappend unled $item
  }
}

# Split the broadcast register about the second channel
# In run top-09 the register stood in 32 um at mid-row, so all 640 leads rose
# through the second channel and the M7 above its edges, the rises that did
# not fit turned west over u_bank1 on M6 beside the arriving leads, and the
# route overflowed there. Alternate leads now end in the west and the east
# half of an 80 um wide register, so their rises spread over 80 um and half
# of them turn east over u_bank2, where M6 carries no leads.
set sorted_leads [lsort -real -index 2 $leads]
set west_items {}
set east_items {}
set index 0
foreach lead $sorted_leads {
  if { $index % 2 } {
    lappend west_items [lindex $lead 3]
  } else {
    lappend east_items [lindex $lead 3]
  }
  incr index
}
foreach item $unled {
  lappend west_items $item
}
set strip_y0 [expr { $row_y1 + 3 }]
set strip_y1 [expr { [lindex $core_box 3] - 3 }]
lappend anchored {*}[anchor_registers $west_items \
  [list [expr { $middle - 40 }] $strip_y0 [expr { $middle - 1 }] $strip_y1] "Broadcast register, west half" 4]
lappend anchored {*}[anchor_registers $east_items \
  [list [expr { $middle + 1 }] $strip_y0 [expr { $middle + 40 }] $strip_y1] "Broadcast register, east half" 4]

# Spread the leads evenly over the bank height in the order of their bits
# The skid buffer holds four registers in every other row, so leads at the
# heights of their bits put four wires into each routing cell of M6 over the
# first bank, where the trial route found room for three.
set low_y [ord::microns_to_dbu [expr { $row_y0 + 1.0 }]]
set pitch [expr { ([ord::microns_to_dbu [expr { $row_y1 - 1.0 }]] - $low_y) / double(max(1, [llength $leads])) }]
set row_height [ord::microns_to_dbu 0.27]
set led 0
set held_leads {}
foreach lead $sorted_leads {
  lassign $lead load driver
  set y [expr { round($low_y + ($led + 0.5) * $pitch) }]
  set y [expr { [$core yMin] + round(($y - [$core yMin]) / double($row_height)) * $row_height }]
  $load disconnect
  set input [$driver getNet]
  foreach x $lead_x stage {1 2 3} {
    set repeater [odb::dbInst_create $block $repeater_master "skid_lead_${led}_$stage"]
    [$repeater findITerm A] connect $input
    $repeater setLocation $x $y
    $repeater setPlacementStatus FIRM
    $input setDoNotTouch 1
    lappend held_leads $repeater
    lappend anchored $repeater
    set input [odb::dbNet_create $block "skid_lead_${led}_$stage"]
    [$repeater findITerm Y] connect $input
  }
  $load connect $input
  incr led
}
puts "Skid buffer outputs: $led of [llength $broadcast] broadcast bits led through the margin and the first two channels"

# Place globally
global_placement -timing_driven -routability_driven -density 0.45 -pad_left 1 -pad_right 1
foreach inst $anchored {
  $inst setPlacementStatus PLACED
}

# Place the wake logic at the receive ports
# The wake flops and the header flops of the wake count read rx_tuser through
# the bank hash after 376 ps of input delay, but their loads are the four
# banks' wake pins and the steering logic, which pull them to the middle of the
# row, about 250 um from the ports. They and every gate between them and the
# receive ports are moved beside the ports that they read, and the wake crosses
# the row in the following cycle instead.

proc cone_cells { nets direction } {
  set found {}
  while { [llength $nets] } {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      set forward [expr { $direction eq "fanout" }]
      if { ($forward ? ![$pin isInputSignal] : ![$pin isOutputSignal])
           || [dict exists $found $inst] || [is_register $inst] } {
        continue
      }
      dict set found $inst 1
      foreach next [$inst getITerms] {
        if { ($forward ? [$next isOutputSignal] : [$next isInputSignal]) && [$next getNet] ne "NULL" } {
          lappend nets [$next getNet]
        }
      }
    }
  }
  return $found
}

# Move flops and the gates between them and the receive ports to the ports
# The gates are those in the fanout of the ports and in the fanin of the flops,
# and they go to the mean height of the ports that they read.
proc move_to_ports { flops receive_nets from_ports name } {
  set block [ord::get_db_block]
  set cells [lmap inst [dict keys [cone_cells [lmap flop $flops { [$flop findITerm D] getNet }] fanin]] {
    expr { [dict exists $from_ports $inst] ? $inst : [continue] } }]
  set heights {}
  foreach net $receive_nets {
    foreach pin [$net getITerms] {
      if { [lsearch -exact $cells [$pin getInst]] >= 0 } {
        set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
        lappend heights [expr { ([$box yMin] + [$box yMax]) / 2 }]
        break
      }
    }
  }
  set y [expr { round([tcl::mathop::+ {*}$heights] / double([llength $heights])) }]
  set x [expr { [[$block getCoreArea] xMin] + [ord::microns_to_dbu 4.0] }]
  foreach inst [concat $flops $cells] {
    $inst setLocation $x $y
  }
  puts [format "%s: %d flops and %d gates moved to x = %.1f um, y = %.1f um" $name [llength $flops] \
    [llength $cells] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

set block [ord::get_db_block]
set receive_nets [lmap bterm [$block getBTerms] {
  expr { [string match rx_* [$bterm getName]] && [$bterm getNet] ne "NULL" ? [$bterm getNet] : [continue] } }]
set from_ports [cone_cells $receive_nets fanout]
set wake_flops [lmap inst [$block getInsts] {
  expr { [string match {in_wake*} [$inst getName]] || [string match {u_rx_steer.header_bank_q*} [$inst getName]] ? $inst : [continue] } }]
move_to_ports $wake_flops $receive_nets $from_ports "Wake logic"

# Place the port state at the receive ports
# rx_tready is registered from the skid occupancy after this cycle, and the
# occupancy, the packet flag and the write pointer all count rx_tvalid after
# its 376 ps of input delay. The steering logic also reads them, and in run
# top-08 it pulled the ready register and the occupancy logic 150 um into the
# north strip, where the path lost 212 ps on one repeater's wire. These
# registers and the gates between them and the ports stand beside the ports,
# and the pop term from the steering logic comes from registers.
set ready_net [[$block findBTerm rx_tready] getNet]
set driver [net_driver $ready_net]
while { $driver ne "" && ![is_register [$driver getInst]] } {
  set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
}
if { $driver eq "" } {
  error "rx_tready is not driven by a register"
}
set port_state [list [$driver getInst]]
foreach inst [$block getInsts] {
  if { [regexp {^u_rx_steer\.(skid_count|rx_in_packet|skid_write)\M} [$inst getName]] } {
    lappend port_state $inst
  }
}
move_to_ports $port_state $receive_nets $from_ports "Port state"

# Stitch the scan chains
# The RTL links core chain k from scan_in[k] through chain k of every bank to
# scan_out[k]. Those links are kept as they are, and the core-clock flops of
# one eighth of the top, west to east, go between the last bank's scan_out
# and the port. Chain 8 runs through the ring-clock flops.
source flow/scan.tcl
# The buffer's name has no brackets: sign-off's power check could not match
# scan_out[8]_buffer with the escaped name that the SPEF gives it.
proc port_buffer { port } {
  set block [ord::get_db_block]
  set name "[string map {[ _ ] {}} [$port getName]]_buffer"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  set box [[lindex [$port getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Connect a chain of scan elements between two ports
# Each element is a pair of scan input and scan output pins. The ports get
# buffers of their own, since buffer_ports found nothing on them to buffer.
proc connect_chain { elements input output } {
  set block [ord::get_db_block]
  set port_net [$input getNet]
  if { $port_net eq "NULL" } {
    set port_net [odb::dbNet_create $block [$input getName]]
    $input connect $port_net
  }
  set buffer [port_buffer $input]
  [$buffer findITerm A] connect $port_net
  set net [odb::dbNet_create $block "[$input getName]_chain"]
  [$buffer findITerm Y] connect $net
  foreach element $elements {
    lassign $element in_pin out_pin
    set old [$in_pin getNet]
    if { $old ne "NULL" } {
      $in_pin disconnect
      foreach pin [$old getITerms] {
        if { [string match TIE* [[[$pin getInst] getMaster] getName]] && [llength [$old getITerms]] == 1 } {
          odb::dbInst_destroy [$pin getInst]
        }
      }
    }
    $in_pin connect $net
    set net [$out_pin getNet]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block "[[$out_pin getInst] getName]_[[$out_pin getMTerm] getName]"]
      $out_pin connect $net
    }
  }
  set buffer [port_buffer $output]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "[$output getName]_chain"]
  [$buffer findITerm Y] connect $net
  scan_drive_output $output $net
}

# Bank scan output that ends a core chain, and the load that it drives
# buffer_ports has put a buffer in front of the output port, and the top's
# flops go in front of that buffer. The repeaters that placement put on the
# wire from the bank to that buffer are removed, since the flops replace the
# wire. A port without a buffer gets one here.
proc chain_end { port } {
  set block [ord::get_db_block]
  set net [$port getNet]
  if { $net eq "NULL" } {
    error "[$port getName] is not connected"
  }
  set repeaters {}
  set driver [net_driver $net]
  while { $driver ne "" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]] } {
    lappend repeaters [$driver getInst]
    set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
  }
  if { $driver eq "" || [[[$driver getInst] getMaster] getName] ne "rxe_bank"
       || ![string match scan_out* [[$driver getMTerm] getName]] } {
    error "[$port getName] is not driven by a bank's scan_out"
  }
  if { [llength $repeaters] == 0 } {
    set buffer [port_buffer $port]
    set load [$buffer findITerm A]
    $load connect $net
    set port_net [odb::dbNet_create $block "[$port getName]_chain"]
    [$buffer findITerm Y] connect $port_net
    scan_drive_output $port $port_net
    return [list $driver $load]
  }
  set load [[lindex $repeaters 0] findITerm A]
  foreach repeater [lrange $repeaters 1 end] {
    set out_net [[$repeater findITerm Y] getNet]
    odb::dbInst_destroy $repeater
    if { [llength [$out_net getITerms]] == 0 && [llength [$out_net getBTerms]] == 0 } {
      odb::dbNet_destroy $out_net
    }
  }
  return [list $driver $load]
}

# Order flops in rows of 4.32 um, alternately east and west
# The bank's chain order runs up and down thin strips. A top chain covers an
# eighth of a 660 um row, where that order zigzags across the strip, so the
# chain instead sweeps row by row and its hops stay short and horizontal.
proc serpentine_order { flops { east 1 } { north 1 } } {
  set band [ord::microns_to_dbu 4.32]
  set rows {}
  foreach flop $flops {
    dict lappend rows [expr { [lindex $flop 2] / $band }] $flop
  }
  set order {}
  set row_order [lsort -integer [dict keys $rows]]
  if { !$north } {
    set row_order [lreverse $row_order]
  }
  foreach row $row_order {
    set sorted [lsort -integer -index 1 [dict get $rows $row]]
    if { !$east } {
      set sorted [lreverse $sorted]
    }
    foreach flop $sorted {
      lappend order [lindex $flop 0]
    }
    set east [expr { !$east }]
  }
  return $order
}

set block [ord::get_db_block]
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if { ![is_scan_flop $inst] } {
    continue
  }
  set clocks [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] { get_name $clock }]
  if { $clocks eq "ring_clk" } {
    lappend ring_flops [concat [list $inst] [inst_center $inst]]
  } else {
    lappend core_flops [concat [list $inst] [inst_center $inst]]
  }
}

# Keep for each core chain the flop nearest its output port as its last
# The scan ports have 376 ps of output delay in functional mode as well, and a
# chain that ended in the north strip met it by only 1.3 ps at placement.
set last_flops {}
for { set chain 0 } { $chain < 8 } { incr chain } {
  set box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
  set port_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set port_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set best -1
  foreach flop $core_flops {
    lassign $flop inst x y
    set distance [expr { abs($x - $port_x) + abs($y - $port_y) }]
    if { ($best < 0 || $distance < $best) && ![string match $scan_sync_pattern [$inst getName]] } {
      set best $distance
      set nearest $flop
    }
  }
  lappend last_flops [lindex $nearest 0]
  set core_flops [lsearch -all -inline -not -exact $core_flops $nearest]
}

set by_x [lsort -integer -index 1 $core_flops]
set total [llength $by_x]
for { set chain 0 } { $chain < 8 } { incr chain } {
  set group [lrange $by_x [expr { $chain * $total / 8 }] [expr { ($chain + 1) * $total / 8 - 1 }]]
  lassign [chain_end [$block findBTerm "scan_out\[$chain\]"]] bank_pin load

  # Sweep north through the half nearer the bank pin and back south
  # The bank's scan pins and the scan ports are on the south edge, so the chain
  # starts and ends in the south strip.
  lassign [$bank_pin getAvgXY] found pin_x pin_y
  set half [expr { [llength $group] / 2 }]
  set middle_x [lindex [lindex $group $half] 1]
  set east [expr { $pin_x < $middle_x }]
  set near [lrange $group 0 [expr { $half - 1 }]]
  set far [lrange $group $half end]
  if { !$east } {
    lassign [list $far $near] near far
  }
  set order [concat [serpentine_order $near $east 1] [serpentine_order $far $east 0] [lindex $last_flops $chain]]

  # Stitch the flops between the bank and the port's buffer
  set net [$bank_pin getNet]
  foreach inst $order {
    set pin [$inst findITerm SI]
    if { [$pin getNet] ne "NULL" } {
      $pin disconnect
    }
    $pin connect $net
    set net [scan_output_net $inst]
  }
  set old_net [$load getNet]
  $load disconnect
  $load connect $net
  if { $old_net ne "NULL" && [llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0 } {
    odb::dbNet_destroy $old_net
  }
  puts "Scan chain $chain: [llength $order] top flops after [[$bank_pin getInst] getName], last [[lindex $order end] getName]"
}
set order [serpentine_order $ring_flops]
if { [string match $scan_sync_pattern [[lindex $order end] getName]] } {
  set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
}
connect_chain [lmap inst $order { list [$inst findITerm SI] [$inst findITerm QN] }] \
  [$block findBTerm "scan_in\[8\]"] [$block findBTerm "scan_out\[8\]"]
puts "Scan chain 8: [llength $order] ring flops"
global_connect

# Hold the skid buffer's leads
# Supplies are connected first, since global_connect skips dont_touch cells.
foreach object $held_leads {
  $object setDoNotTouch 1
}

# Repair slew, capacitance and fanout
# test_mode is held at 0 in the flow, and repair leaves a constant net alone,
# which would leave its eight loads across the die on a 785 ps slew in the
# test modes. The case is lifted while the net is repaired.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]

# Give the bank pins still over their slew limit repeaters of their own
if { [info exists bank_slew_limit] } {
  buffer_bank_pins place
}

# Legalize
detailed_placement
optimize_mirroring

# Repair setup on the legal placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
detailed_placement
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_stage 3_place
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/3_place_setup.rpt

# Report the banks' port paths
# At ideal clocks each must keep the top's reserve of 160 ps for skew and OCV.
set bank_cells [get_cells -filter "ref_name == rxe_bank" *]
set bank_inputs [get_pins -of_objects $bank_cells -filter "direction == input"]
set bank_outputs [get_pins -of_objects $bank_cells -filter "direction == output"]
report_checks -to $bank_inputs -path_delay max -group_path_count 5 -format end > $reports/3_place_bank_ports.rpt
report_checks -through $bank_outputs -path_delay max -group_path_count 5 -format end >> $reports/3_place_bank_ports.rpt
report_checks -through $bank_outputs -path_delay max -format full_clock_expanded >> $reports/3_place_bank_ports.rpt
save_stage 3_place

# Prove the strips by a trial global route
# The route is not kept, because the clock tree moves cells. Clock nets are
# left to the tree, and the map shows where the signal wires crowd. The
# layer settings are those of the route stage.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-M7 0.15
foreach {low high} [list [lindex $core_box 1] $row_y0 $row_y1 [lindex $core_box 3]] {
  set strip [list [lindex $core_box 0] $low [lindex $core_box 2] $high]
  set_global_routing_region_adjustment $strip -layer M4 -adjustment 0.5
}
global_route -congestion_iterations 10 -allow_congestion -skip_large_fanout_nets 1000 \
  -congestion_report_file $reports/3_place_congestion.rpt -verbose

# Count the routed wires that cross the strips
# A cut is made in each strip at every channel and at the east end of the
# bank row. A net counts once on each horizontal layer whose guides cross it.
set block [ord::get_db_block]
set banks [lsort -dictionary [lmap inst [$block getInsts] {
  expr { [[$inst getMaster] getName] eq "rxe_bank" ? [$inst getName] : [continue] } }]]
set first [[$block findInst [lindex $banks 0]] getBBox]
set core [$block getCoreArea]
set strips [list south [$core yMin] [$first yMin] row [$first yMin] [$first yMax] north [$first yMax] [$core yMax]]
set cuts {}
for { set index 1 } { $index < [llength $banks] } { incr index } {
  set west [[$block findInst [lindex $banks [expr { $index - 1 }]]] getBBox]
  set east [[$block findInst [lindex $banks $index]] getBBox]
  lappend cuts [expr { ([$west xMax] + [$east xMin]) / 2 }]
}
lappend cuts [[[$block findInst [lindex $banks end]] getBBox] xMax]
set crossings {}
foreach net [$block getNets] {
  set crossed {}
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    if { [$layer getDirection] ne "HORIZONTAL" } {
      continue
    }
    set box [$guide getBox]
    set middle [expr { ([$box yMin] + [$box yMax]) / 2 }]
    foreach {strip low high} $strips {
      if { $middle < $low || $middle > $high } {
        continue
      }
      foreach cut $cuts {
        if { [$box xMin] <= $cut && [$box xMax] > $cut } {
          dict set crossed [list $strip $cut [$layer getName]] 1
        }
      }
    }
  }
  foreach key [dict keys $crossed] {
    dict incr crossings $key
  }
}
foreach {strip low high} $strips {
  foreach cut $cuts {
    set line [format "%-5s band at x = %7.2f um:" $strip [ord::dbu_to_microns $cut]]
    set total 0
    foreach layer {M2 M4 M6} {
      set count [expr { [dict exists $crossings [list $strip $cut $layer]] ? [dict get $crossings [list $strip $cut $layer]] : 0 }]
      set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
      set tracks [llength [lmap y [$grid getGridY] { expr { $y >= $low && $y <= $high ? $y : [continue] } }]]
      append line [format " %s %4d of %4d tracks," $layer $count $tracks]
      incr total $count
    }
    puts "$line $total nets"
  }
}
