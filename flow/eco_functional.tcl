# Functional ECO on a routed database

source flow/common.tcl
set_thread_count $::env(ECO_THREADS)
set design $::env(ECO_DESIGN)
set base_dir $::env(ECO_BASE)
set build_dir $::env(ECO_BUILD)
set prefix $::env(ECO_PREFIX)
set reports $build_dir/reports
file mkdir $reports
set ::clock_tree_built 1

# Top level settings
# The top reads the hardened bank's timing views and routes up to M7.
if { $design eq "kagu_rxe" } {
  set max_layer M7
  set views $::env(BANK_VIEWS)
}

# Read the base's final database and parasitics
read_corners $corners
if { $design eq "kagu_rxe" } {
  foreach corner $corners {
    read_liberty -corner $corner $views/rxe_bank_$corner.lib
  }
}
read_db $base_dir/6_final.odb
set_platform_rc
set_repair_cells
source flow/eco_common.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Set up wire estimates, then read the extraction over them
# The estimator serves the nets that the patch changes. Estimating single
# nets crashed the tool (in computeAverageCutResistance) until one estimate
# of the whole block had been made.
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $base_dir/6_final.spef
}
read_constraints
set_propagated_clock [all_clocks]

# Connect the supplies of every cell
# global_connect skips don't-touch instances, so they are released for it.
proc connect_supplies { } {
  set held {}
  foreach inst [$::block getInsts] {
    if { [$inst isDoNotTouch] } {
      lappend held $inst
      $inst setDoNotTouch 0
    }
  }
  global_connect
  foreach inst $held {
    $inst setDoNotTouch 1
  }
}

# Index instances and nets by their names without escapes
proc plain { name } {
  return [string map {\\ {}} $name]
}
proc escaped { name } {
  return [string map {[ \\[ ] \\]} $name]
}
set insts [dict create]
set before [dict create]
set fillers {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_SPACER" } {
    lappend fillers $inst
    continue
  }
  dict set insts [plain [$inst getName]] $inst
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set nets [dict create]
set base_nets [dict create]
foreach net [$block getNets] {
  dict set nets [plain [$net getName]] $net
  dict set base_nets [$net getName] 1
}
puts "Base: [dict size $insts] cells, [llength $fillers] fillers, [dict size $nets] nets"

proc find_inst { name } {
  if { ![dict exists $::insts $name] } {
    error "no instance $name in the base database"
  }
  return [dict get $::insts $name]
}

# A net of the patch, created on first use
proc find_net { name } {
  if { ![dict exists $::nets $name] } {
    if { ![string match $::prefix* $name] } {
      error "no net $name in the base database"
    }
    dict set ::nets $name [odb::dbNet_create $::block [escaped $name]]
  }
  return [dict get $::nets $name]
}

# Read the patch
set patch_file $build_dir/eco_patch.txt
set channel [open $patch_file]
set commands {}
foreach line [split [read $channel] \n] {
  if { $line eq "" || [string index $line 0] eq "#" } {
    continue
  }
  lappend commands $line
}
close $channel
puts "Patch $patch_file: [expr { [llength $commands] - 1 }] commands"

# Record the slack of the end points that change
set end_pins {}
foreach command $commands {
  lassign $command kind name pin
  if { $kind eq "end" } {
    lappend end_pins [pin_name [[find_inst $name] findITerm $pin]]
  }
}
proc end_point_slack { pins } {
  set slacks [dict create]
  foreach pin $pins {
    set paths [find_timing_paths -to [get_pins $pin] -path_delay max -group_path_count 1]
    dict set slacks $pin [expr { [llength $paths] ? [get_property [lindex $paths 0] slack] : "none" }]
  }
  return $slacks
}
set slack_before [dict create]
foreach corner $corners {
  set scene [sta::find_scene $corner]
  dict set slack_before $corner [list \
    [expr { [sta::worst_slack_scene $scene max] * 1e12 }] \
    [expr { [sta::worst_slack_scene $scene min] * 1e12 }]]
}
set end_slack_before [end_point_slack $end_pins]
report_corners "the base"

# Note the base's hold misses
# The repair after the patch mends only hold paths that the patch makes or
# worsens. The margins are those of the base's own timing ECO, 12 ps and
# 16 ps on paths from an input port.
set hold_margin 12.0
set port_hold_margin 16.0
set base_hold [dict create]
foreach path_end [find_timing_paths -path_delay min -slack_max $port_hold_margin -group_path_count 5000 -endpoint_path_count 1] {
  dict set base_hold [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
}
puts "Base end points under the hold margin: [dict size $base_hold]"

# Note the setup slack at the drivers of the base nets that the patch reads
set tap_slack [dict create]
foreach command $commands {
  if { [lindex $command 0] ne "cell" } {
    continue
  }
  foreach connection [lindex $command 3] {
    set net_name [lindex $connection 1]
    if { $net_name eq "" || [string match $prefix* $net_name] || [dict exists $tap_slack $net_name] } {
      continue
    }
    dict set tap_slack $net_name 1e6
    foreach pin [[find_net $net_name] getITerms] {
      if { [$pin isOutputSignal] } {
        dict set tap_slack $net_name [get_property [get_pins [pin_name $pin]] slack_max]
      }
    }
  }
}

# Note the base's setup end points near the limit
# The patch loads some of the base's nets, such as the outputs of the
# write-back registers that LOOP and HEAD also read, so these are
# compared after the patch.
set base_setup [dict create]
foreach path_end [find_timing_paths -path_delay max -slack_max 100.0 -group_path_count 5000 -endpoint_path_count 1] {
  dict set base_setup [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
}

# Start the incremental global route
# The router notes every net whose pins change from here on. Its layers and
# adjustments are those of the level's own route.
set_routing_layers -signal ${min_layer}-${max_layer} -clock ${min_clock_layer}-${max_layer}
set_global_routing_layer_adjustment M2 0.5
if { $design eq "kagu_rxe" } {
  set_global_routing_layer_adjustment M3-M5 0.15
  set_global_routing_layer_adjustment M6-M7 0.0
} else {
  set_global_routing_layer_adjustment M3-${max_layer} 0.25
}
global_route -start_incremental

# Note each net whose pins change
# A base net's pins are noted before its first change, so that a net that
# ends with the base's pins again keeps its wires and extraction.
set touched [dict create]
set base_pins [dict create]
proc pin_set { net } {
  set names {}
  foreach pin [$net getITerms] {
    lappend names [pin_name $pin]
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  return [lsort $names]
}
proc touch { net } {
  if { $net eq "NULL" } {
    return
  }
  set name [$net getName]
  if { [dict exists $::base_nets $name] && ![dict exists $::base_pins $name] } {
    dict set ::base_pins $name [pin_set $net]
  }
  dict set ::touched $name $net
}

# Connect a pin, noting both nets
proc attach { iterm net } {
  touch [$iterm getNet]
  if { [$iterm getNet] ne "NULL" } {
    $iterm disconnect
  }
  touch $net
  $iterm connect $net
}

# Leave alone the base nets whose pins are as they were
# A net whose patch loads moved on, as to a base buffer with room, keeps its
# wires, and its extraction is read back with those of the nets that the
# patch left alone. Estimated instead, the south reset register's two nets
# took 8 ps from the status registers behind them with their base pins.
proc settle_touched { } {
  set settled 0
  dict for {name pins} $::base_pins {
    if { ![dict exists $::touched $name] } {
      continue
    }
    set net [$::block findNet $name]
    if { $net ne "NULL" && [pin_set $net] eq $pins } {
      dict unset ::touched $name
      incr settled
    }
  }
  return $settled
}

# The pin ahead of an end point's own repeaters
# Hold delay cells and buffers that feed only this end point stay in front of
# it, so the new logic connects ahead of them. A chain that starts at a tie
# cell only carried a constant, so the new logic connects at the end point
# and the sweep takes the chain out with the tie. On run top-14's base the
# slew repair had put two buffers between a tie and each of u_bank1's
# cfg_reserved pins, and repair_design stopped with RSZ-3006 when it tried
# to buffer the new net in front of the first of them, a held base cell.
proc source_pin { iterm } {
  set end_pin $iterm
  while { 1 } {
    set net [$iterm getNet]
    if { [llength [$net getBTerms]] || [llength [$net getITerms]] != 2 } {
      return $iterm
    }
    set driver ""
    foreach pin [$net getITerms] {
      if { [$pin isOutputSignal] } {
        set driver [$pin getInst]
      }
    }
    if { $driver ne "" && [regexp {^TIE} [[$driver getMaster] getName]] } {
      return $end_pin
    }
    if { $driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]] } {
      return $iterm
    }
    set iterm [$driver findITerm A]
  }
}

# Apply the patch
set seeds {}
set holes {}
set added {}
set added_flops {}
set removed {}
set groups [dict create]
foreach command $commands {
  set kind [lindex $command 0]
  switch $kind {
    summary {
      lassign $command kind cell_count flops others new_flops gone moves
      puts "Patch adds $cell_count cells for $flops changed flip-flops and $others other end points, with $moves moved net loads, $new_flops new flip-flops and $gone removed"
    }
    siblings {
      dict set groups [lindex $command 1] [lindex $command 2]
    }
    end {
      # Read above for the slack report
    }
    cell {
      lassign $command kind name master connections
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] [escaped $name]]
      if { $inst eq "NULL" } {
        error "cannot create $name of $master"
      }
      dict set insts $name $inst
      foreach connection $connections {
        lassign $connection pin net_name
        if { $net_name ne "" } {
          attach [$inst findITerm $pin] [find_net $net_name]
        }
      }
      lappend added $inst
    }
    flop {
      lassign $command kind name master data output group
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] [escaped $name]]
      if { $inst eq "NULL" } {
        error "cannot create flip-flop $name of $master"
      }
      dict set insts $name $inst
      attach [$inst findITerm D] [find_net $data]
      attach [$inst findITerm QN] [find_net $output]
      lappend added $inst
      lappend added_flops [list $inst $group]
    }
    connect {
      lassign $command kind name pin net_name
      set iterm [source_pin [[find_inst $name] findITerm $pin]]
      lappend seeds [[$iterm getNet] getName]
      attach $iterm [find_net $net_name]
    }
    move {
      # Move every load of a base net to a patched one
      lassign $command kind from net_name
      set old [find_net $from]
      set new [find_net $net_name]
      foreach pin [$old getITerms] {
        if { [$pin isInputSignal] } {
          attach $pin $new
        }
      }
      if { [llength [$old getBTerms]] } {
        error "net $from drives a port and cannot be moved"
      }
      lappend seeds [$old getName]
    }
    port {
      lassign $command kind port net_name
      set bterm [$block findBTerm $port]
      set pins [[$bterm getNet] getITerms]
      if { [llength $pins] != 1 || ![regexp {^BUF} [[[lindex $pins 0] getInst] getMaster] getName]] } {
        error "output $port has no buffer of its own to rewire"
      }
      set iterm [source_pin [[[lindex $pins 0] getInst] findITerm A]]
      lappend seeds [[$iterm getNet] getName]
      attach $iterm [find_net $net_name]
    }
    clock {
      lassign $command kind name group
      lappend added_flops [list [find_inst $name] $group moved]
    }
    remove {
      # Bridge the scan chain around the flip-flop
      lassign $command kind name
      set inst [find_inst $name]
      set chain [[$inst findITerm SI] getNet]
      foreach pin [[[$inst findITerm QN] getNet] getITerms] {
        if { [[$pin getMTerm] getName] eq "SI" } {
          attach $pin $chain
        }
      }
      foreach pin [$inst getITerms] {
        if { [$pin getNet] ne "NULL" && [$pin getSigType] ni {POWER GROUND} } {
          lappend seeds [[$pin getNet] getName]
        }
      }
      lappend removed [$inst getName]
      lappend holes [list [[$inst getMaster] getName] [$inst getLocation] [[$inst getMaster] getWidth] [$inst getOrient]]
      dict unset insts $name
      odb::dbInst_destroy $inst
    }
    default {
      error "unknown patch command $kind"
    }
  }
}

# Sweep the gates that drive nothing
# Only logic behind the rewired pins is swept. A gate goes once none of its
# outputs has a load, and its inputs are looked at in turn. The nets that
# only lose a load keep their wires, whose stub to the removed pin is left
# open, because a net routed again that way stopped the router with DRT-1231
# at a pin that routed wires around it left without access.
proc loads { net } {
  set count [llength [$net getBTerms]]
  foreach pin [$net getITerms] {
    if { [$pin isInputSignal] } {
      incr count
    }
  }
  return $count
}
set swept 0
while { [llength $seeds] } {
  set net [$block findNet [lindex $seeds end]]
  set seeds [lrange $seeds 0 end-1]
  if { $net eq "NULL" || [loads $net] } {
    continue
  }
  set driver ""
  foreach pin [$net getITerms] {
    if { [$pin isOutputSignal] } {
      set driver [$pin getInst]
    }
  }
  if { $driver eq "" } {
    continue
  }
  set master [[$driver getMaster] getName]
  if { [[$driver getMaster] isBlock] || [regexp {^(SDF|DFF|ICG)} $master] } {
    continue
  }
  set busy 0
  foreach pin [$driver getITerms] {
    if { [$pin isOutputSignal] && [$pin getNet] ne "NULL" && [loads [$pin getNet]] } {
      set busy 1
    }
  }
  if { $busy } {
    continue
  }
  set outputs {}
  foreach pin [$driver getITerms] {
    if { [$pin getNet] eq "NULL" || [$pin getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$pin isInputSignal] } {
      lappend seeds [[$pin getNet] getName]
    } else {
      lappend outputs [$pin getNet]
    }
  }
  lappend removed [$driver getName]
  lappend holes [list $master [$driver getLocation] [[$driver getMaster] getWidth] [$driver getOrient]]
  dict unset insts [plain [$driver getName]]
  odb::dbInst_destroy $driver
  foreach output $outputs {
    if { [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0 } {
      dict unset touched [$output getName]
      dict unset nets [plain [$output getName]]
      odb::dbNet_destroy $output
    }
  }
  incr swept
}
puts "Swept $swept gates that drove nothing"

# Shield the base's critical nets from the patch's loads
# A base net that the patch reads and whose driver has less than 100 ps of
# setup slack gets a buffer beside its driver, and the patch's pins move
# behind it. Loaded directly, the outputs of the write-back registers, which
# the LOOP stage also reads through its forwarding, lost 13 to 27 ps on 149
# of the base's LOOP paths.
set tap_limit 100.0
set new_names [dict create]
foreach inst $added {
  dict set new_names [$inst getName] 1
}

# Find a buffer of a net's repeater tree whose output has room
# The patch reads the same value there, so neither its loads nor a shield
# land on the critical net. The nearest level of plain buffers that has one
# over the limit gives the buffer with the most slack. On run top-14's base
# revision 1 read the south reset register's output (68.3 ps) and its
# inverter (74.8 ps), and the two shields took up to 14 ps from the status
# registers behind them, while buffers of the same trees had 191.7 and
# 472.3 ps.
proc spare_repeater { net } {
  set level [list $net]
  for { set depth 0 } { $depth < 4 && [llength $level] } { incr depth } {
    set best ""
    set best_slack $::tap_limit
    set next {}
    foreach current $level {
      foreach pin [$current getITerms] {
        set inst [$pin getInst]
        if { ![$pin isInputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]
             || [dict exists $::new_names [$inst getName]] } {
          continue
        }
        set output [$inst findITerm Y]
        set output_net [$output getNet]
        if { $output_net eq "NULL" || [$output_net isDoNotTouch] || [llength [$output_net getBTerms]]
             || [$output_net getSigType] ne "SIGNAL" } {
          continue
        }
        lappend next $output_net
        set slack [get_property [get_pins [pin_name $output]] slack_max]
        if { [string is double -strict $slack] && $slack >= $best_slack } {
          set best $output_net
          set best_slack $slack
        }
      }
    }
    if { $best ne "" } {
      return [list $best $best_slack]
    }
    set level $next
  }
  return ""
}

set tap_cells {}
set repeater_reads 0
dict for {net_name slack} $tap_slack {
  if { $slack >= $tap_limit } {
    continue
  }
  set net [find_net $net_name]
  set driver ""
  set loads {}
  set base_loads 0
  foreach pin [$net getITerms] {
    if { [$pin isOutputSignal] } {
      set driver [$pin getInst]
    } elseif { [dict exists $new_names [[$pin getInst] getName]] } {
      lappend loads $pin
    } elseif { [$pin isInputSignal] && [[$pin getMTerm] getName] ne "SI" } {
      incr base_loads
    }
  }
  # A net whose base logic loads all moved to the patch has nothing to
  # shield, a scan input being no setup path, and a buffer there only
  # lengthens the path. Revision 2's override of bit 2 behind the base's
  # INVx11 lost 26 ps to one.
  if { $driver eq "" || ![llength $loads] || $base_loads == 0 } {
    continue
  }

  # Read the value behind a base buffer with room where there is one
  set spare [spare_repeater $net]
  if { [llength $spare] } {
    lassign $spare spare_net spare_slack
    foreach pin $loads {
      attach $pin $spare_net
    }
    puts [format "Net %s (%.1f ps at its driver %s): %d patch loads moved to %s (%.1f ps)" $net_name $slack \
      [$driver getName] [llength $loads] [$spare_net getName] $spare_slack]
    incr repeater_reads
    continue
  }

  set taps [llength $tap_cells]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] ${prefix}_tap_$taps]
  set tap_net [odb::dbNet_create $block ${prefix}_tap_net_$taps]
  dict set nets ${prefix}_tap_net_$taps $tap_net
  attach [$buffer findITerm A] $net
  attach [$buffer findITerm Y] $tap_net
  foreach pin $loads {
    attach $pin $tap_net
  }
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  lappend tap_cells $buffer
  dict set insts ${prefix}_tap_$taps $buffer
  puts [format "Net %s (%.1f ps at its driver %s): %d patch loads behind %s" $net_name $slack \
    [$driver getName] [llength $loads] ${prefix}_tap_$taps]
}
puts "Critical nets read behind a base buffer: $repeater_reads"
puts "Critical nets shielded: [llength $tap_cells]"

# Place the new cells where their connections are
# Each new cell goes to the mean place of the placed pins on its nets, in
# rounds, so that cells between new cells follow their neighbours.
proc pin_place { iterm } {
  set inst [$iterm getInst]
  if { ![$inst isPlaced] && ![dict exists $::places [$inst getName]] } {
    return ""
  }
  if { [$inst isPlaced] } {
    return [$inst getLocation]
  }
  return [dict get $::places [$inst getName]]
}
proc spread { cells } {
  for { set round 0 } { $round < 12 } { incr round } {
    set moved 0
    foreach inst $cells {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK} } {
          continue
        }
        # A wide net counts only by its driver, so a new load of a long net
        # does not drag the cell to the net's middle
        set others [$net getITerms]
        foreach other $others {
          if { [$other getInst] eq $inst || ([llength $others] > 8 && ![$other isOutputSignal]) } {
            continue
          }
          set place [pin_place $other]
          if { $place ne "" } {
            lappend xs [lindex $place 0]
            lappend ys [lindex $place 1]
          }
        }
        foreach bterm [$net getBTerms] {
          set box [[lindex [$bterm getBPins] 0] getBBox]
          lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
          lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
        }
      }
      if { [llength $xs] } {
        set place [list [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }] \
          [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]]
        if { ![dict exists $::places [$inst getName]] || [dict get $::places [$inst getName]] ne $place } {
          dict set ::places [$inst getName] $place
          incr moved
        }
      }
    }
    if { $moved == 0 } {
      break
    }
  }
}
set places [dict create]
spread $added

# Put each new flip-flop beside the nearest one of its clock enable
# The flip-flop takes that one's clock leaf, so it is placed at its side to
# keep the leaf's wire and skew as they are. The logic then follows.
proc nearest_sibling { inst place group } {
  lassign $place x y
  set nearest ""
  set distance 1e18
  foreach name [dict get $::groups $group] {
    if { ![dict exists $::insts $name] } {
      continue
    }
    set other [dict get $::insts $name]
    if { $other eq $inst } {
      continue
    }
    lassign [$other getLocation] ox oy
    set d [expr { abs($ox - $x) + abs($oy - $y) }]
    if { $d < $distance } {
      set distance $d
      set nearest $other
    }
  }
  if { $nearest eq "" } {
    error "no flip-flop of group $group for [$inst getName]"
  }
  return $nearest
}

# A new flip-flop whose data comes straight from an input port (cfg_q) is
# placed at the port, so that its hold path runs over a short wire. On the
# placed patch of run eco-01, the estimate of a 100 um port wire gave up to
# 30 ps more FF hold slack than the routed and extracted wire. Any other new
# flip-flop is placed by the loads of its output.
proc flop_place { inst } {
  set data [[$inst findITerm D] getNet]
  foreach bterm [$data getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    }
  }
  set xs {}
  set ys {}
  foreach pin [[[$inst findITerm QN] getNet] getITerms] {
    set place [expr { [$pin isInputSignal] ? [pin_place $pin] : "" }]
    if { $place ne "" } {
      lappend xs [lindex $place 0]
      lappend ys [lindex $place 1]
    }
  }
  if { ![llength $xs] } {
    return [dict get $::places [$inst getName]]
  }
  return [list [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }] \
    [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]]
}
set siblings [dict create]
set flop_places [dict create]
set logic $added
foreach entry $added_flops {
  lassign $entry inst group kind
  if { $kind eq "moved" } {
    set place [$inst getLocation]
  } else {
    set place [flop_place $inst]
  }
  set nearest [nearest_sibling $inst $place $group]
  dict set siblings [$inst getName] $nearest
  if { $kind ne "moved" } {
    dict set flop_places [$inst getName] [$nearest getLocation]
    dict unset places [$inst getName]
    set logic [lsearch -all -inline -exact -not $logic $inst]
  }
}

# Place the logic again without the new flip-flops
# A flip-flop at its port would pull the logic that it feeds away from the
# registers of the critical paths, so the logic follows its other pins.
spread $logic
set places [dict merge $places $flop_places]

# Drive the logic from a flip-flop at a port through a buffer
# Its output runs about 100 um to the logic, where the SDFHx1 output alone
# took 172 ps and left a 292 ps slew at SS on estimated wires.
set drive_cells {}
foreach entry $added_flops {
  lassign $entry inst group kind
  if { $kind eq "moved" || ![llength [[[$inst findITerm D] getNet] getBTerms]] } {
    continue
  }
  set output [[$inst findITerm QN] getNet]
  set index [llength $drive_cells]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R] ${prefix}_drive_$index]
  set drive_net [odb::dbNet_create $block ${prefix}_drive_net_$index]
  dict set nets ${prefix}_drive_net_$index $drive_net
  foreach pin [$output getITerms] {
    if { [$pin isInputSignal] } {
      attach $pin $drive_net
    }
  }
  attach [$buffer findITerm A] $output
  attach [$buffer findITerm Y] $drive_net
  $buffer setLocation {*}[dict get $flop_places [$inst getName]]
  $buffer setPlacementStatus PLACED
  lappend drive_cells $buffer
  dict set insts ${prefix}_drive_$index $buffer
}
set core [$block getCoreArea]
foreach inst $added {
  if { ![dict exists $places [$inst getName]] } {
    error "no place found for [$inst getName]"
  }
  lassign [dict get $places [$inst getName]] x y
  set x [expr { min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth]) }]
  set y [expr { min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight]) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
lappend added {*}$tap_cells {*}$drive_cells

# Join each flip-flop to its neighbour's clock leaf and scan chain
# The flip-flop takes the leaf net and scan enable of the flip-flop beside it,
# and enters the scan chain just ahead of it.
set chained {}
foreach entry $added_flops {
  lassign $entry inst group kind
  set nearest [dict get $siblings [$inst getName]]
  attach [$inst findITerm CLK] [[$nearest findITerm CLK] getNet]
  puts "Flip-flop [$inst getName] on clock net [[[$nearest findITerm CLK] getNet] getName] beside [$nearest getName]"
  if { $kind ne "moved" } {
    attach [$inst findITerm SE] [[$nearest findITerm SE] getNet]
    attach [$inst findITerm SI] [[$nearest findITerm SI] getNet]
    attach [$nearest findITerm SI] [[$inst findITerm QN] getNet]
    lappend chained [list [$inst getName] [$nearest getName]]
  }
}

# Take the fill out
# The fillers are noted and taken out for legalization and routing, which
# the router then does in a fraction of the memory. Every filler that no new
# cell covers is put back under its own name after the route.
set taken {}
foreach filler $fillers {
  lappend taken [list [$filler getName] [[$filler getMaster] getName] [$filler getLocation] [$filler getOrient]]
  odb::dbInst_destroy $filler
}
unset fillers
puts "Fillers taken out: [llength $taken]"

# Estimate the wires of the changed nets
# The base's extracted parasitics of a net whose pins changed no longer
# fit it, and new nets have none, so each such net gets a Steiner estimate
# from the placed pins. Every other net keeps the base's extraction.
proc estimate_touched { } {
  set names {}
  foreach name [dict keys $::touched] {
    set net [$::block findNet $name]
    if { $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
      lappend names $name
    }
  }
  estimate_nets $names
}
estimate_touched
report_corners "the patch as placed"
set end_slack_placed [end_point_slack $end_pins]

# Tune the patch on its own timing
# The patch is placed and sized by its connections alone up to here. On run
# top-14's routed base that left revision 2's flag register at -104.6 ps at
# SS, and put a shielding buffer and an AND2x2 in series with the base's
# pick paths, so 489 base end points got worse. Each step below keeps a
# change only where the worst setup slack around the cell gets better.
set setup_margin 30.0
proc pin_slack { iterm } {
  set slack [get_property [get_pins [pin_name $iterm]] slack_max]
  if { ![string is double -strict $slack] || $slack > 1e6 } {
    return 1e6
  }
  return $slack
}

# Worst setup slack through a cell and on the nets that feed it
proc cell_slack { inst } {
  set worst 1e6
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$iterm getSigType] ne "SIGNAL" } {
      continue
    }
    if { [$iterm isOutputSignal] } {
      set worst [expr { min($worst, [pin_slack $iterm]) }]
      continue
    }
    foreach pin [$net getITerms] {
      if { [$pin isOutputSignal] } {
        set worst [expr { min($worst, [pin_slack $pin]) }]
      }
    }
  }
  return $worst
}

# Show the timer a cell's new place or size
# The timer keeps the delays of a net whose estimate changes, and dropping
# every delay costs about 15 s on the top, so each pin of the cell is
# connected again, which drops the delays around that pin alone.
proc refresh { inst } {
  set names {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$iterm getSigType] ne "SIGNAL" } {
      continue
    }
    $iterm disconnect
    $iterm connect $net
    lappend names [$net getName]
  }
  foreach name [lsort -unique $names] {
    est::estimate_parasitic_net [get_nets [plain $name]]
  }
}

# Move each new cell to the pin place that times best
# The places tried are those of the cell's own nets' pins, the drivers alone
# on a net of more than 8 pins. A flip-flop stays beside its clock leaf.
proc try_places { inst } {
  set best [cell_slack $inst]
  set best_place [$inst getLocation]
  set spots {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$iterm getSigType] ne "SIGNAL" } {
      continue
    }
    set others [$net getITerms]
    foreach other $others {
      if { [$other getInst] eq $inst || ([llength $others] > 8 && ![$other isOutputSignal]) } {
        continue
      }
      set box [$other getBBox]
      lappend spots [list [expr { ([$box xMin] + [$box xMax]) / 2000 * 1000 }] \
        [expr { ([$box yMin] + [$box yMax]) / 2000 * 1000 }]]
    }
  }
  set core [$::block getCoreArea]
  foreach spot [lsort -unique $spots] {
    lassign $spot x y
    set x [expr { min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth]) }]
    set y [expr { min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight]) }]
    $inst setLocation $x $y
    refresh $inst
    set slack [cell_slack $inst]
    if { $slack > $best + 0.5 } {
      set best $slack
      set best_place [list $x $y]
    }
  }
  $inst setLocation {*}$best_place
  refresh $inst
  return $best
}

# Size each new cell to the drive and threshold that time best
# The sizes are those of the cell's function at its own threshold and at
# SLVT, without the tall x1p and xp cells that repair leaves out too.
proc equivalents { master } {
  if { ![regexp {^(.*[^x])x(p?[0-9]+f?)_ASAP7_75t_(L|R|SL)$} $master match family drive vt]
       || [string match HB* $family] } {
    return {}
  }
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach cell [$lib getMasters] {
      if { [regexp "^${family}x\[0-9\]+f?_ASAP7_75t_($vt|SL)\$" [$cell getName]] } {
        lappend names [$cell getName]
      }
    }
  }
  return [lsort -unique $names]
}
proc try_sizes { inst } {
  set master [[$inst getMaster] getName]
  set best [cell_slack $inst]
  set best_master $master
  foreach name [equivalents $master] {
    if { $name eq $master } {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $name]
    refresh $inst
    set slack [cell_slack $inst]
    if { $slack > $best + 0.5 } {
      set best $slack
      set best_master $name
    }
  }
  if { [[$inst getMaster] getName] ne $best_master } {
    $inst swapMaster [[ord::get_db] findMaster $best_master]
    refresh $inst
  }
  return [list $master $best_master $best]
}

# Tune the cells whose own paths are under the margin, the worst first
# Each trial takes up to a few seconds, because the timer updates the
# cell's whole fan-out cone, so cells that only load a critical net are
# left alone.
set flop_insts [lmap entry $added_flops { lindex $entry 0 }]
set resized_new 0
set moved_new 0
set order {}
foreach inst $added {
  set slack 1e6
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      set slack [expr { min($slack, [pin_slack $iterm]) }]
    }
  }
  if { $slack < $setup_margin } {
    lappend order [list $inst $slack]
  }
}
foreach entry [lsort -real -index 1 $order] {
  lassign $entry inst slack
  set start [clock seconds]
  set place [$inst getLocation]
  set slack_start [cell_slack $inst]
  if { [lsearch -exact $flop_insts $inst] < 0 } {
    try_places $inst
  }
  lassign [try_sizes $inst] master best_master best
  if { $master ne $best_master } {
    incr resized_new
  }
  if { [$inst getLocation] ne $place } {
    incr moved_new
  }
  puts [format "Tuned %s (%s): %.1f ps, now %s at %.1f %.1f, %.1f ps, %d s" [$inst getName] $master $slack_start \
    $best_master {*}[lmap value [$inst getLocation] { expr { $value / double($dbu) } }] $best \
    [expr { [clock seconds] - $start }]]
}
puts "New cells tuned: $moved_new moves and $resized_new sizes"

# Take out each shield that costs more than it saves
# A shield puts its delay on every path through the patch's loads. Where the
# patch stands in series with the base's logic, as the override of
# last_index does, those are the base's own critical paths. The choice is
# made once the patch's own cells are tuned: taken before, on revision 1's
# bank of run bank-15, the untuned patch's own paths were the worst at the
# register it reads (-103.0 ps), the shield was taken out, and the base's
# path from u_lookup.context_write_data[0] fell from +33.1 to -23.8 ps
# under the patch's five loads.
set shields_removed 0
foreach buffer $tap_cells {
  set net [[$buffer findITerm A] getNet]
  set tap_net [[$buffer findITerm Y] getNet]
  set driver ""
  foreach pin [$net getITerms] {
    if { [$pin isOutputSignal] } {
      set driver $pin
    }
  }
  set with [pin_slack $driver]
  set loads {}
  foreach pin [$tap_net getITerms] {
    if { [$pin isInputSignal] } {
      lappend loads $pin
      $pin disconnect
      $pin connect $net
    }
  }
  est::estimate_parasitic_net [get_nets [plain [$net getName]]]
  set without [pin_slack $driver]
  if { $without < $with } {
    foreach pin $loads {
      $pin disconnect
      $pin connect $tap_net
    }
    foreach name [list [$net getName] [$tap_net getName]] {
      est::estimate_parasitic_net [get_nets [plain $name]]
    }
    continue
  }
  puts [format "Shield %s taken out: %.1f ps at %s with it, %.1f ps without" [$buffer getName] $with \
    [pin_name $driver] $without]
  set added [lsearch -all -inline -exact -not $added $buffer]
  dict unset insts [$buffer getName]
  dict unset touched [$tap_net getName]
  dict unset nets [$tap_net getName]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $tap_net
  incr shields_removed
}
puts "Shields taken out: $shields_removed"
estimate_touched
report_corners "the tuned patch"

# Repair the slew and load of the patch's own nets
# Every base cell and net is held, so that repair_design buffers and sizes
# the patch only. The blocks stay free, because repair_design cannot buffer
# in front of a held load and stops (RSZ-3006). On run top-12's database one
# INVx1 of the patch drove the four banks' cfg_reserved pins with a 1.3 ns
# slew at SS on estimated wires.
set held_before {}
foreach item [concat [$block getInsts] [$block getNets]] {
  if { [$item isDoNotTouch] } {
    lappend held_before $item
  }
}
set patch_names [dict create]
foreach inst $added {
  dict set patch_names [$inst getName] 1
}
foreach inst [$block getInsts] {
  if { ![dict exists $patch_names [$inst getName]] && ![[$inst getMaster] isBlock] } {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if { ![string match ${prefix}_* [$net getName]] } {
    $net setDoNotTouch 1
  }
}
# The estimator knows only the nets that stood at its first estimate, and
# repair_design stopped with EST-0104 on the patch's new ones, so every net
# is estimated for the repair, and the base's extraction is read back after.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach item $held_before {
  $item setDoNotTouch 1
}
set repair_cells 0
foreach inst [$block getInsts] {
  if { ![dict exists $before [$inst getName]] && ![dict exists $patch_names [$inst getName]] } {
    lappend added $inst
    dict set insts [plain [$inst getName]] $inst
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
    incr repair_cells
  }
}
puts "Buffers added by the patch's repair: $repair_cells"

# Read the base's extraction back for every net that the patch left alone
puts "Base nets with their own pins again: [settle_touched]"
set changed_list $build_dir/eco_changed_nets.txt
set channel [open $changed_list w]
foreach name [dict keys $touched] {
  puts $channel $name
}
close $channel
puts [exec python3 flow/spef_keep.py $base_dir/6_final.spef $build_dir/eco_kept.spef $changed_list]
foreach corner $corners {
  read_spef -corner $corner $build_dir/eco_kept.spef
}
estimate_touched
report_corners "the patch's repair"

# Swap the patch's setup paths to SLVT
# The logic cells on the worst path into each changed end point and new
# flip-flop under the margin go to SLVT, one path an end point a round, so
# that no more cells than needed get faster and shorten hold paths into the
# register files. A swap keeps the footprint, so it needs no new placement.
# Paths that the patch does not reach are the base's and are left alone,
# unlike swap_to_slvt, which takes every path of the bank. The margin allows
# for the route, which estimated wires do not show. A cell whose output has
# less than 30 ps of hold slack is kept, because the swap speeds its short
# paths too. Swapped, the last gates in front of the context files took
# their write data under the hold margin, and the delay cells then needed
# cost 90 ps of setup each at the macro pins.
set hold_guard 30.0
set swap_pins $end_pins
foreach entry $added_flops {
  if { [lindex $entry 2] ne "moved" } {
    lappend swap_pins [pin_name [[lindex $entry 0] findITerm D]]
  }
}
set swapped [dict create]
for { set round 0 } { $round < 6 } { incr round } {
  set cells {}
  foreach pin $swap_pins {
    foreach path_end [find_timing_paths -to [get_pins $pin] -path_delay max -slack_max $setup_margin \
        -group_path_count 1 -endpoint_path_count 1] {
      foreach point [get_property $path_end points] {
        set point_pin [get_property $point pin]
        if { ![get_property $point_pin is_port] } {
          lappend cells [[sta::sta_to_db_pin $point_pin] getInst]
        }
      }
    }
  }
  set count 0
  foreach inst [lsort -unique $cells] {
    set master [[$inst getMaster] getName]
    if { [$inst isDoNotTouch] || [regexp {^(SDF|ICG|HB)} $master] || ![regexp {_ASAP7_75t_(L|R)$} $master] } {
      continue
    }
    set short 0
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [get_property [get_pins [pin_name $iterm]] slack_min] < $hold_guard } {
        set short 1
      }
    }
    set faster [[ord::get_db] findMaster [regsub {_(L|R)$} $master _SL]]
    if { !$short && $faster ne "NULL" } {
      $inst swapMaster $faster
      dict set swapped [$inst getName] $master
      incr count
    }
  }
  if { $count == 0 } {
    break
  }
  estimate_touched
}
puts "Cells swapped to SLVT on the patch's paths: [dict size $swapped]"
report_corners "the SLVT swaps"

# Mend the hold paths that the patch makes
# Each data pin under the margin whose slack the patch made or worsened
# gets a delay cell in front of it, in up to three rounds. The smallest
# delay cell that reaches the margin is taken, or the largest that keeps
# 8 ps of setup slack at SS. A plain buffer comes first, because the
# smallest HB cell alone gave one port register 22 ps more hold than it
# needed at the cost of its setup. A pin whose setup slack has no room for the
# smallest one is left and reported.
set setup_keep 8.0
set delay_masters {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
proc worst_slack { pin kind } {
  set paths [find_timing_paths -to $pin -path_delay $kind -group_path_count 1]
  return [expr { [llength $paths] ? [get_property [lindex $paths 0] slack] : 1e6 }]
}
set delay_cells 0
set hold_mended {}
set hold_left {}
for { set round 0 } { $round < 3 } { incr round } {
  set endpoints [dict create]
  foreach path_end [find_timing_paths -path_delay min -slack_max $port_hold_margin -group_path_count 5000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    set margin [expr { [get_property [get_property $path_end startpoint] is_port] ? $port_hold_margin : $hold_margin }]
    if { [get_property [get_property $path_end endpoint] is_port] || $slack >= $margin || $name in $hold_left } {
      continue
    }
    if { [dict exists $base_hold $name] && $slack >= [dict get $base_hold $name] - 1.0 } {
      continue
    }
    dict set endpoints $name [list $slack $margin]
  }
  dict for {name entry} $endpoints {
    lassign $entry slack margin
    set pin [get_pins $name]
    set db_pin [sta::sta_to_db_pin $pin]
    set box [$db_pin getBBox]
    set cell_name ${prefix}_hold_$delay_cells
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $delay_masters 0]] $cell_name]
    set net [odb::dbNet_create $block ${prefix}_hold_net_$delay_cells]
    set source [$db_pin getNet]
    attach [$inst findITerm A] $source
    attach $db_pin $net
    attach [$inst findITerm Y] $net
    $inst setLocation [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
    $inst setPlacementStatus PLACED
    set kept ""
    foreach master $delay_masters {
      if { [[$inst getMaster] getName] ne $master } {
        $inst swapMaster [[ord::get_db] findMaster $master]
      }
      # Read right after an edit, the timer gave this pin's slack up to
      # 130 ps off, so the changed nets are estimated and every delay is
      # computed again before each reading
      estimate_touched
      if { [worst_slack $pin max] < $setup_keep } {
        break
      }
      set kept $master
      if { [worst_slack $pin min] >= $margin } {
        break
      }
    }
    if { $kept eq "" } {
      # Take the cell out again, since its setup room is spent
      attach $db_pin $source
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      dict unset touched ${prefix}_hold_net_$delay_cells
      estimate_touched
      lappend hold_left $name
      puts [format "Hold at %s (%.1f ps) left: setup slack %.1f ps" $name $slack [worst_slack $pin max]]
      continue
    }
    if { [[$inst getMaster] getName] ne $kept } {
      $inst swapMaster [[ord::get_db] findMaster $kept]
      estimate_touched
    }
    lappend added $inst
    dict set insts $cell_name $inst
    set line [format "%s %.1f ps, %s %s, hold %.1f ps, setup %.1f ps" $name $slack $kept $cell_name \
      [worst_slack $pin min] [worst_slack $pin max]]
    lappend hold_mended $line
    puts "Hold at $line"
    incr delay_cells
  }
  puts "Hold round $round: [dict size $endpoints] end points"
  if { [dict size $endpoints] == 0 } {
    break
  }
}
puts "Delay cells added: $delay_cells"
report_corners "the hold delay cells"

# Legalize the new cells only
# Every other cell is locked for the placer, then given back its status. A
# new cell keeps one site clear on each side, because one that abutted a
# routed cell took the only access point of a pin beside it, and the
# detailed router stopped with DRT-1231 on that pin.
set held {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set_placement_padding -instances [get_cells [lmap inst $added { plain [$inst getName] }]] -left 1 -right 1
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}

# Keep the placed patch, so that a route that fails can be studied
write_db $build_dir/6_eco_placed.odb
estimate_touched
report_corners "the legalized patch"
set end_slack_legal [end_point_slack $end_pins]

# Count the changes against the base
proc count_changes { } {
  set counts [dict create added 0 removed 0 resized 0 moved 0]
  set after [dict create]
  foreach inst [$::block getInsts] {
    if { [[$inst getMaster] getType] eq "CORE_SPACER" } {
      continue
    }
    set name [$inst getName]
    dict set after $name 1
    if { ![dict exists $::before $name] } {
      dict incr counts added
      continue
    }
    lassign [dict get $::before $name] master location
    if { $master ne [[$inst getMaster] getName] } {
      dict incr counts resized
    }
    if { $location ne [$inst getLocation] } {
      dict incr counts moved
    }
  }
  dict for {name record} $::before {
    if { ![dict exists $after $name] } {
      dict incr counts removed
    }
  }
  return $counts
}

# Report the placed patch on estimated wires
set channel [open $reports/eco_placed.rpt w]
puts $channel "Placed functional ECO of $design from $base_dir/6_final.odb, new and changed nets estimated"
puts $channel ""
set counts [count_changes]
foreach key {added removed resized moved} {
  puts $channel [format "%-28s %8d" "Cells $key" [dict get $counts $key]]
}
puts $channel [format "%-28s %8d" "Cells swapped to SLVT" [dict size $swapped]]
puts $channel [format "%-28s %8d" "Reads behind base buffers" $repeater_reads]
puts $channel [format "%-28s %8d" "Shields taken out" $shields_removed]
puts $channel [format "%-28s %8d" "New cells moved by timing" $moved_new]
puts $channel [format "%-28s %8d" "New cells resized" $resized_new]
puts $channel [format "%-28s %8d" "Repair buffers" $repair_cells]
puts $channel [format "%-28s %8d" "Hold delay cells" $delay_cells]
puts $channel [format "%-28s %8d" "Hold end points left" [llength $hold_left]]
puts $channel [format "%-28s %8d" "Cells added plus moved" [expr { [dict get $counts added] + [dict get $counts moved] }]]
puts $channel ""
puts $channel [format "%-10s %14s %14s %14s %14s" "Corner" "Setup base" "Setup placed" "Hold base" "Hold placed"]
foreach corner $corners {
  set scene [sta::find_scene $corner]
  lassign [dict get $slack_before $corner] setup hold
  puts $channel [format "%-10s %11.1f ps %11.1f ps %11.1f ps %11.1f ps" $corner $setup \
    [expr { [sta::worst_slack_scene $scene max] * 1e12 }] $hold [expr { [sta::worst_slack_scene $scene min] * 1e12 }]]
}
puts $channel ""
puts $channel "Setup slack in ps at each changed end point: base, patch as placed, repaired and legalized"
foreach pin $end_pins {
  set values {}
  foreach table [list $end_slack_before $end_slack_placed $end_slack_legal] {
    set value [dict get $table $pin]
    lappend values [expr { $value eq "none" ? "none" : [format %.1f $value] }]
  }
  puts $channel [format "%-60s %10s %10s %10s" $pin {*}$values]
}
puts $channel ""
puts $channel "Setup slack in ps at each new flip-flop's data pin, legalized"
foreach entry $added_flops {
  if { [lindex $entry 2] ne "moved" } {
    set pin [pin_name [[lindex $entry 0] findITerm D]]
    puts $channel [format "%-60s %10.1f" $pin [worst_slack [get_pins $pin] max]]
  }
}
puts $channel ""
puts $channel "Cells swapped to SLVT: cell and the master it had"
dict for {name master} $swapped {
  puts $channel "  [plain $name] $master"
}
puts $channel ""
puts $channel "Hold end points mended, worst corner: slack before, delay cell, hold and setup slack after"
foreach line $hold_mended {
  puts $channel "  $line"
}
foreach name $hold_left {
  puts $channel "  $name left"
}
puts $channel ""
puts $channel "Base setup end points under 100 ps that the patch worsened by more than 2 ps"
set worsened 0
foreach path_end [find_timing_paths -path_delay max -slack_max 100.0 -group_path_count 5000 -endpoint_path_count 1] {
  set pin [get_full_name [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  if { [dict exists $base_setup $pin] && $slack < [dict get $base_setup $pin] - 2.0 } {
    puts $channel [format "%-60s %10.1f %10.1f" $pin [dict get $base_setup $pin] $slack]
    incr worsened
  }
}
puts $channel "End points worsened: $worsened"
puts $channel ""
close $channel
set new_pins {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend new_pins [pin_name $iterm]
    }
  }
}
report_checks -corner ss -path_delay max -through [get_pins $new_pins] -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $reports/eco_placed.rpt
report_checks -corner ff -path_delay min -through [get_pins $new_pins] -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $reports/eco_placed.rpt
report_checks -corner ff -path_delay min -to [get_pins [lmap entry $added_flops { pin_name [[lindex $entry 0] findITerm D] }]] \
  -group_path_count 8 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $reports/eco_placed.rpt
puts [exec head -60 $reports/eco_placed.rpt]

# Stop here where only the placed patch is wanted
if { [info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "placed" } {
  puts "Stopped after the placed patch (ECO_STOP=placed), report $reports/eco_placed.rpt"
  exit
}

# Route again the nets around pins that stopped an earlier try
# The data nets of every cell within a micron of such a pin are routed
# afresh with it, so that the router can reach the pin again.
foreach net [nets_near_stopped_pins $build_dir/eco_access_pins.txt] {
  touch $net
}

# Route the changed nets again
# Their old wires go, so that the detailed router routes them afresh over
# the rest of the routed bank.
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    continue
  }
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "Nets to route: $rerouted"
# The top's options are those of its own route and timing ECO
if { $design eq "kagu_rxe" } {
  global_route -end_incremental -allow_congestion -resistance_aware -congestion_report_file $reports/eco_congestion.rpt
} else {
  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
}

# Route in detail over the rest of the routed level
# A stop on a pin without access (DRT-1231) ends the step. The make rule
# then runs it again with the nets around that pin routed afresh, because a
# restart in the same session left thousands of markers in the timing ECO.
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $reports/eco_antennas.rpt

# Count the router's markers
set markers 0
if { [file exists $reports/eco_drc.rpt] } {
  set channel [open $reports/eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "Router markers: $markers"

# Put back the fillers that no new cell covers
set window [expr { 4 * $dbu }]
set buckets [dict create]
foreach inst $added {
  set box [$inst getBBox]
  for { set row [expr { [$box yMin] / $window - 1 }] } { $row <= [$box yMax] / $window + 1 } { incr row } {
    dict lappend buckets $row [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set masters [dict create]
set restored 0
set covered {}
foreach entry $taken {
  lassign $entry name master location orient
  lassign $location x y
  if { ![dict exists $masters $master] } {
    set cell [[ord::get_db] findMaster $master]
    dict set masters $master [list $cell [$cell getWidth] [$cell getHeight]]
  }
  lassign [dict get $masters $master] cell width height
  set free 1
  if { [dict exists $buckets [expr { $y / $window }]] } {
    foreach box [dict get $buckets [expr { $y / $window }]] {
      lassign $box x0 y0 x1 y1
      if { $x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $height > $y0 } {
        set free 0
        break
      }
    }
  }
  if { $free } {
    set filler [odb::dbInst_create $block $cell $name]
    $filler setOrient $orient
    $filler setLocation $x $y
    $filler setPlacementStatus PLACED
    incr restored
  } else {
    lappend covered [list $master $x $y $width $orient]
  }
}
puts "Fillers put back: $restored of [llength $taken]"

# Fill the sites that the new cells leave free
# Each free site under a filler taken out, or where a removed cell stood,
# gets a one-site filler of the flavor that stood there. The placer's own
# filler step is not used, because its row map still holds the rows as they
# were before the fillers came back.
foreach hole $holes {
  lassign $hole master location width orient
  set flavor R
  regexp {_ASAP7_75t_(L|R|SL)$} $master match flavor
  lappend covered [list FILLERxp5_ASAP7_75t_$flavor {*}$location $width $orient]
}
set added_fill 0
foreach entry $covered {
  lassign $entry master x y width orient
  set site_filler [[ord::get_db] findMaster [regsub {^FILLER(xp5)?_} $master FILLERxp5_]]
  set site [$site_filler getWidth]
  for { set left $x } { $left < $x + $width } { incr left $site } {
    set free 1
    set row [expr { $y / $window }]
    foreach box [expr { [dict exists $buckets $row] ? [dict get $buckets $row] : {} }] {
      lassign $box x0 y0 x1 y1
      if { $left < $x1 && $left + $site > $x0 && $y < $y1 && $y + [$site_filler getHeight] > $y0 } {
        set free 0
        break
      }
    }
    if { $free } {
      set filler [odb::dbInst_create $block $site_filler ${prefix}_FILLER_$added_fill]
      $filler setOrient $orient
      $filler setLocation $left $y
      $filler setPlacementStatus PLACED
      incr added_fill
    }
  }
}
puts "One-site fillers added beside the new cells: $added_fill"

# Connect the supplies and check the placement
connect_supplies
check_placement -verbose
check_supplies

# Write the revised database, DEF and netlists
# They are written before extraction, which drops the router's patches.
save_stage 6_final
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_verilog -include_pwr_gnd $build_dir/6_final_pg.v

# Extract and time the revision
read_extracted $build_dir/6_final.spef
report_corners "the revision"
set end_slack_after [end_point_slack [dict keys $end_slack_before]]

# Count the changes against the base
set counts [count_changes]

# Write the change report
set channel [open $reports/eco_functional.rpt w]
puts $channel "Functional ECO of $design from $base_dir/6_final.odb"
puts $channel ""
puts $channel [format "%-28s %8s" "Change" "Count"]
foreach key {added removed resized moved} {
  puts $channel [format "%-28s %8d" "Cells $key" [dict get $counts $key]]
}
puts $channel [format "%-28s %8d" "Cells swept" $swept]
puts $channel [format "%-28s %8d" "Flip-flops chained" [llength $chained]]
puts $channel [format "%-28s %8d" "Nets rerouted" $rerouted]
puts $channel [format "%-28s %8d" "Router markers" $markers]
puts $channel [format "%-28s %8d" "Cells added plus moved" [expr { [dict get $counts added] + [dict get $counts moved] }]]
puts $channel ""
puts $channel [format "%-10s %14s %14s %14s %14s" "Corner" "Setup before" "Setup after" "Hold before" "Hold after"]
foreach corner $corners {
  set scene [sta::find_scene $corner]
  lassign [dict get $slack_before $corner] setup hold
  puts $channel [format "%-10s %11.1f ps %11.1f ps %11.1f ps %11.1f ps" $corner $setup \
    [expr { [sta::worst_slack_scene $scene max] * 1e12 }] $hold [expr { [sta::worst_slack_scene $scene min] * 1e12 }]]
}
puts $channel ""
# The timer gives path slack in the constraints' unit, ps
puts $channel "Setup slack in ps at each changed end point, worst corner, before and after"
foreach pin [dict keys $end_slack_before] {
  set old [dict get $end_slack_before $pin]
  set new [dict get $end_slack_after $pin]
  puts $channel [format "%-60s %10s %10s" $pin \
    [expr { $old eq "none" ? "none" : [format %.1f $old] }] \
    [expr { $new eq "none" ? "none" : [format %.1f $new] }]]
}
puts $channel ""
puts $channel "Scan chain joins"
foreach pair $chained {
  puts $channel "  [lindex $pair 0] ahead of [lindex $pair 1]"
}

# List the removed cells for the sign-off configuration's frozen table
puts $channel ""
puts $channel "Cells removed, as the frozen table's exceptions"
foreach name [lsort $removed] {
  puts $channel "  \"[plain $name]\","
}
close $channel
puts [exec cat $reports/eco_functional.rpt]

# Stream the GDS
puts "Streaming $build_dir/6_final.gds"
if { $design eq "kagu_rxe" } {
  set lefs [list $views/rxe_bank.lef $platform_dir/lef/fakeram_256x64.lef]
  exec klayout -zz -r flow/stream.py -rd def=$build_dir/6_final.def -rd gds=$build_dir/6_final.gds \
    -rd top=$design -rd lefs=[join $lefs] -rd merge=$::env(BANK_GDS) >@ stdout 2>@ stderr
} else {
  exec klayout -zz -r flow/stream.py -rd def=$build_dir/6_final.def \
    -rd gds=$build_dir/6_final.gds -rd top=$design >@ stdout 2>@ stderr
}

# Fail on a route that left markers, after the files are written for study
if { $markers } {
  error "the detailed route left $markers markers, see $reports/eco_drc.rpt"
}
