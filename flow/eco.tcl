# Bank timing ECO

source flow/common.tcl
# The bank's thread count from mk/pnr.mk (BANK_THREADS), over common.tcl's 4
if { [info exists ::env(BANK_THREADS)] && $::env(BANK_THREADS) ne "" } {
  set_thread_count $::env(BANK_THREADS)
}
set ::clock_tree_built 1
read_corners $corners
read_db $build_dir/6_1_fill.odb
set_platform_rc
set_repair_cells
set block [ord::get_db_block]
file mkdir $build_dir/reports
source flow/eco_common.tcl

# Read the filled bank
read_parasitics $build_dir/6_1_fill.spef
read_constraints
set_propagated_clock [all_clocks]
report_corners "the filled bank"

# Record the placement
# A change of threshold flavor keeps the footprint, so a master is recorded
# without its flavor.
proc footprint { inst } {
  return [list [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {}] [$inst getLocation]]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [footprint $inst]
}

proc location_um { inst } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  return [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
}

# Record every net's pins
# A net is routed again only when a pin joins or leaves it, or a cell on it
# changes footprint or place. A change of threshold flavor keeps the pins.
proc pin_signature { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [footprint $inst] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list [$bterm getName]]
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    dict set pins_before [$net getName] [pin_signature $net]
  }
}

# Nets whose pins changed since the start, supplies aside
proc changed_nets { } {
  set changed {}
  foreach net [$::block getNets] {
    set name [$net getName]
    if { [$net getSigType] ni {POWER GROUND}
         && (![dict exists $::pins_before $name] || [dict get $::pins_before $name] ne [pin_signature $net]) } {
      lappend changed $net
    }
  }
  return $changed
}

# Give the changed nets estimated wires
# An edit takes the extracted parasitics off every net whose pins it
# changes, and the timer then read those wires as zero: a hold cell at the
# far end of a 130 um input wire planned at 13 ps read 93 ps at FF after the
# route, and its path 63 ps worse at SS (run bank-12). Those nets get a
# Steiner estimate from their placed pins, and every other net keeps its
# extraction. The whole bank is estimated first, because insert_buffer
# refuses to start while database edits wait for the estimator (EST-0104)
# and a single net's estimate crashed the tool without one. Reading the
# extraction then clears every estimate, so the changed nets are left out
# of it and estimated again one by one, and the timer's delays are
# invalidated after that.
proc refresh_parasitics { } {
  set changed {}
  foreach net [changed_nets] {
    if { [$net getSigType] in {SIGNAL CLOCK} } {
      lappend changed [$net getName]
    }
  }
  set listing $::build_dir/eco_changed_nets.txt
  set channel [open $listing w]
  puts $channel [join $changed \n]
  close $channel
  puts [exec python3 flow/spef_keep.py $::build_dir/6_1_fill.spef $::build_dir/eco_kept.spef $listing]
  estimate_parasitics -placement
  read_parasitics $::build_dir/eco_kept.spef
  estimate_nets $changed
  puts "Parasitics: [llength $changed] changed nets estimated from placement, the rest extracted"
}

# Take the fill out
remove_fillers

# Start the incremental global route
# The router notes every net whose pins change from here on, and routes only
# those nets at the end, over the bank's wires. The clock tree keeps its
# wires, apart from the leaf nets that the ECO's clock buffers split.
set_routing_layers -signal ${min_layer}-${max_layer} -clock ${min_clock_layer}-${max_layer}
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-${max_layer} 0.25
global_route -start_incremental -allow_congestion

# Buffer every output port driven by logic
# Scan chains end on a flip-flop, which then meets the port with no buffer.
set port_buffers 0
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] ne "OUTPUT" } {
    continue
  }
  set net [$bterm getNet]
  set driver ""
  foreach pin [$net getITerms] {
    if { [$pin isOutputSignal] } {
      set driver $pin
    }
  }
  if { $driver eq "" || [string match BUF* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] output_buffer_$port_buffers]
  set port_net [odb::dbNet_create $block output_buffer_net_$port_buffers]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000) }]
  set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 2000) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "Buffered output [$bterm getName] after [[$driver getInst] getName]"
  incr port_buffers
}
puts "Output buffers added: $port_buffers"

# Delay the input registers' clock
# The gate of the header and payload input registers drives a short subtree,
# so those registers were clocked up to 35 ps ahead of the port registers'
# mean at SS, over the 5% port skew limit, and the header paths from them into
# the lookup missed hold at FF. A buffer ahead of the gate moves the group.
proc clock_gate_of { inst } {
  set driver [[$inst findITerm CLK] getNet]
  while { 1 } {
    set source ""
    foreach pin [$driver getITerms] {
      if { [$pin isOutputSignal] } {
        set source [$pin getInst]
      }
    }
    if { $source eq "" } {
      error "no clock gate drives [$inst getName]"
    }
    if { [string match ICG* [[$source getMaster] getName]] } {
      return $source
    }
    set driver [[$source findITerm A] getNet]
  }
}
set header_register ""
foreach inst [$block getInsts] {
  if { [string match header_q* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]] } {
    set header_register $inst
    break
  }
}
if { $header_register eq "" } {
  error "no header register header_q found"
}
set input_gate [clock_gate_of $header_register]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins [pin_name [$input_gate findITerm CLK]]] \
  -location [location_um $input_gate] -buffer_name input_clock_delay -net_name input_clock_delay_net
puts "Input registers' gate [$input_gate getName] delayed by input_clock_delay"
refresh_parasitics

# Delay the early port registers
# Sign-off holds every port register within 5% of the period of the port
# registers' mean clock arrival. Once the input registers' gate is delayed,
# a port register more than 30 ps ahead of that mean at SS gets a buffer
# ahead of its clock pin, since sign-off reads early arrivals with the 5%
# early derate.
proc port_registers { block } {
  set registers [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if { $name eq "clk" || [string match scan* $name] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set input [expr { [$bterm getIoType] eq "INPUT" }]
    set frontier [list $net]
    set seen [dict create]
    for { set depth 0 } { $depth < 6 && [llength $frontier] } { incr depth } {
      set next {}
      foreach current $frontier {
        foreach pin [$current getITerms] {
          if { $input ? ![$pin isInputSignal] : ![$pin isOutputSignal] } {
            continue
          }
          set inst [$pin getInst]
          set master [[$inst getMaster] getName]
          if { [string match SDF* $master] } {
            dict set registers [$inst getName] $inst
            continue
          }
          if { [string match fake* $master] } {
            continue
          }
          foreach other [$inst getITerms] {
            set other_net [$other getNet]
            if { ($input ? [$other isOutputSignal] : [$other isInputSignal]) && $other_net ne "NULL" \
                && [$other_net getSigType] eq "SIGNAL" && ![dict exists $seen [$other_net getName]] } {
              dict set seen [$other_net getName] 1
              lappend next $other_net
            }
          }
        }
      }
      set frontier $next
    }
  }
  return [dict values $registers]
}
set registers [port_registers $block]
set arrivals [dict create]
foreach inst $registers {
  dict set arrivals [$inst getName] [get_property [get_pins [pin_name [$inst findITerm CLK]]] arrival_max_rise]
}
set mean [expr { [tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals] }]
set index 0
foreach inst $registers {
  if { [dict get $arrivals [$inst getName]] < $mean - 30.0 } {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins [pin_name [$inst findITerm CLK]]] \
      -location [location_um $inst] -buffer_name port_clock_delay_$index -net_name port_clock_delay_net_$index
    puts [format "Port register %s clocked %.1f ps ahead of the mean, delayed by port_clock_delay_%d" \
      [$inst getName] [expr { $mean - [dict get $arrivals [$inst getName]] }] $index]
    incr index
  }
}
puts [format "Port registers: %d, mean clock arrival %.1f ps, %d delayed" [llength $registers] $mean $index]

# Buffer clock sinks behind long wires
# A few leaf nets were routed with up to 29 ps of wire to a sink, which gave
# a clock slew of 90 ps at TT against a limit of 60 ps. Such sinks get a
# buffer beside them.
set long_wires [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match SDF* $master] && ![string match ICG* $master] } {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set driver ""
  foreach pin [$net getITerms] {
    if { [$pin isOutputSignal] } {
      set driver $pin
    }
  }
  if { $driver eq "" } {
    continue
  }
  set wire [expr { [get_property [get_pins [pin_name [$inst findITerm CLK]]] arrival_max_rise] \
    - [get_property [get_pins [pin_name $driver]] arrival_max_rise] }]
  if { $wire > 15.0 } {
    dict lappend long_wires [$net getName] $inst
  }
}
set index 0
dict for {net sinks} $long_wires {
  set xs [lmap inst $sinks { lindex [location_um $inst] 0 }]
  set ys [lmap inst $sinks { lindex [location_um $inst] 1 }]
  set x [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }]
  set y [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins [lmap inst $sinks { pin_name [$inst findITerm CLK] }]] \
    -location [list $x $y] -buffer_name clock_wire_buffer_$index -net_name clock_wire_net_$index
  puts "Clock net $net: [llength $sinks] sinks behind long wire moved to clock_wire_buffer_$index"
  incr index
}

# Mend setup by threshold flavor
refresh_parasitics
swap_to_slvt 3.0

# Size the cells of the paths that flavor swaps left short
# Run bank-13's DECIDE path into decide_head_moved stayed 1.5 ps short with
# every cell already SLVT. Only sizes change, and each resized cell is placed
# and routed again with the ECO's own cells.
refresh_parasitics
repair_timing -setup -setup_margin 5 -skip_buffering -skip_gate_cloning -skip_buffer_removal \
  -skip_pin_swap -max_passes 20
report_corners "the flavor swaps"

# Mend hold endpoint by endpoint
# repair_timing would judge the new nets by wire load models, so each data
# pin below the margin gets a delay cell of its own, in up to three rounds,
# where its setup slack allows one more cell at SS (about 30 ps), and else a
# weaker driver that keeps 8 ps of SS setup. The second route took up to
# 13 ps of FF hold (runs bank-10 and bank-11), and flat timing reads hold
# inside a block 4 to 6 ps worse than the block alone, so the margin is 12 ps
# and 16 ps on paths from an input port.
set hold_margin 12.0
set port_hold_margin 16.0
set setup_keep 8.0
set delay_cells 0
refresh_parasitics
for { set round 0 } { $round < 3 } { incr round } {
  # Path ends go stale once the netlist changes, so the pins are named first
  set endpoints [dict create]
  foreach path_end [find_timing_paths -path_delay min -slack_max $port_hold_margin -group_path_count 5000 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    set margin $hold_margin
    if { [get_property [get_property $path_end startpoint] is_port] } {
      set margin $port_hold_margin
    }
    if { ![get_property $pin is_port] && [get_property $path_end slack] < $margin } {
      dict set endpoints [get_full_name $pin] [get_property $path_end slack]
    }
  }
  set mended 0
  set delay_pins {}
  dict for {name slack} $endpoints {
    set pin [get_pins $name]
    set setup [find_timing_paths -to $pin -path_delay max -group_path_count 1]
    if { [llength $setup] && [get_property [lindex $setup 0] slack] < 35.0 } {
      # A lone buffer ahead of the pin is made weaker where a delay cell
      # would not fit in the setup slack
      set room [get_property [lindex $setup 0] slack]
      set driver ""
      foreach other [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
        if { [$other isOutputSignal] } {
          set driver [$other getInst]
        }
      }
      if { $room >= 12.0 && $round == 0 && $driver ne "" && ![$driver isDoNotTouch] \
          && [llength [[[sta::sta_to_db_pin $pin] getNet] getITerms]] == 2 \
          && [regexp {^BUFx([3-9]|1[0-9])[f]?_ASAP7_75t_} [[$driver getMaster] getName]] } {
        set original [$driver getMaster]
        $driver swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
        set after [get_property [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1] 0] slack]
        if { $after >= $setup_keep } {
          puts [format "Hold at %s (%.1f ps): driver %s made BUFx2, setup slack %.1f to %.1f ps" \
            $name $slack [$driver getName] $room $after]
          incr mended
          continue
        }
        # Undo a swap that takes the setup below what the route may cost
        $driver swapMaster $original
      }
      puts [format "Hold at %s (%.1f ps) left: setup slack %.1f ps" $name $slack $room]
      continue
    }
    lappend delay_pins $name
  }

  # Insert the delay cells
  # The driver swaps above are database edits, which leave nets for the
  # estimator to update, and insert_buffer refuses to start on such a state
  # (EST-0104), so the wires are estimated again first.
  refresh_parasitics
  foreach name $delay_pins {
    set pin [get_pins $name]
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set location [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $pin -location $location \
      -buffer_name hold_eco_$delay_cells -net_name hold_eco_net_$delay_cells
    incr delay_cells
    incr mended
  }
  puts "Hold round $round: $mended end points mended, [llength $delay_pins] of them with a delay cell"
  refresh_parasitics
  if { $mended == 0 } {
    break
  }
}
report_corners "the hold delay cells"
swap_to_slvt 3.0
report_corners "the second flavor swaps"
report_checks -path_delay min -group_path_count 5 > $build_dir/reports/eco_hold_planned.rpt

# Legalize only the new and changed cells
# Every cell that kept its footprint and place is locked, so that only the
# ECO's cells move. A new cell keeps one site clear on each side, because in
# the functional ECO one that abutted a routed cell took the only access
# point of a pin beside it, and the detailed router stopped with DRT-1231.
set locked {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] eq [footprint $inst] \
      && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } elseif { ![dict exists $before $name] || [dict get $before $name] ne [footprint $inst] } {
    lappend changed $name
  }
}
if { [llength $changed] } {
  set_placement_padding -instances [get_cells $changed] -left 1 -right 1
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets to route again
# Every net whose pins changed, every new net, and the nets that the first
# route left with a marker, so that the router meets those places afresh.
set reroute [dict create]
foreach net [changed_nets] {
  dict set reroute [$net getName] $net
}
set changed_nets [dict size $reroute]
set marker_nets 0
if { [file exists $build_dir/reports/5_route_drc.rpt] } {
  set channel [open $build_dir/reports/5_route_drc.rpt]
  foreach {all name} [regexp -all -inline {net:(\S+)} [read $channel]] {
    set net [$block findNet $name]
    if { $net ne "NULL" && ![dict exists $reroute $name] } {
      dict set reroute $name $net
      incr marker_nets
    }
  }
  close $channel
}

# Nets around pins that stopped an earlier try
# The make step writes each pin of a DRT-1231 stop to this file and runs
# the ECO again.
set access_nets 0
foreach net [nets_near_stopped_pins $build_dir/eco_access_pins.txt] {
  if { ![dict exists $reroute [$net getName]] } {
    dict set reroute [$net getName] $net
    incr access_nets
  }
}
foreach net [dict values $reroute] {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO cells placed: [llength $changed], nets routed again: [dict size $reroute] ($changed_nets changed, $marker_nets with a marker of the first route, $access_nets around stopped pins)"

# Route the changed nets over the rest of the routed bank
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/eco_congestion.rpt
detailed_route -output_drc $build_dir/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $build_dir/reports/eco_antennas.rpt

# Fill every row
set fillers {}
foreach flavor $vt_flavors {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers

# Connect the supplies of every cell
# global_connect skips don't-touch instances, so they are released for it.
set held {}
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] } {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
check_placement -verbose
check_supplies

# Write the routed ECO database and its parasitics
# The database is written before extraction, which drops the router's
# patches. The flavor swaps of the next stage read these parasitics.
save_stage 6_2_eco
read_extracted $build_dir/6_2_eco.spef
report_corners "the second route"
