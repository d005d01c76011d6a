# Bank clock tree

source flow/common.tcl
load_stage 3_place_detail
set block [ord::get_db_block]
set_repair_cells
estimate_parasitics -placement

# Clock pin of a register
proc clock_pins_of { insts } {
  set pins {}
  foreach inst $insts {
    lappend pins [$inst findITerm CLK]
  }
  return $pins
}

proc distance { first second } {
  return [expr { abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1]) }]
}

proc pin_location { pin } {
  set box [$pin getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Mean clock arrival over a set of register clock pins, in ps
proc mean_arrival { pins } {
  set sum 0.0
  foreach pin $pins {
    set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    set sum [expr { $sum + [get_property [get_pins $name] arrival_max_rise] }]
  }
  return [expr { $sum / [llength $pins] }]
}

# Take the macros off the clock
# The tree builder gives macros a tree of their own, which clocks them far
# from their registers. Their clock pins are taken off and hung on the
# register tree after it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if { $net eq "NULL" || ![$pin isInputSignal] } {
      continue
    }
    if { ![get_property [get_pins "[$inst getName]/[[$pin getMTerm] getName]"] is_clock] } {
      continue
    }
    dict lappend macro_clocks [$inst getName] [list [[$pin getMTerm] getName] [$net getName]]
    $pin disconnect
  }
}
puts "Macros taken off the tree: [dict size $macro_clocks]"

# Find the always-on registers
# They are the registers clocked straight from the clk port, ahead of the root
# gate. Every other register is behind the gate.
set clock_net [[$block findBTerm clk] getNet]
set always_on {}
foreach pin [$clock_net getITerms] {
  if { [string match SDF* [[[$pin getInst] getMaster] getName]] } {
    lappend always_on [$pin getInst]
  }
}
set gated {}
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] && $inst ni $always_on } {
    lappend gated $inst
  }
}
puts "Registers: [llength $always_on] always on, [llength $gated] behind the root gate"

# Build the tree
# Buffers are LVT, and clock wires are estimated on M5, where they are
# routed. Clusters of at most 16 registers within 30 um keep the leaf wires
# short.
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable -sink_clustering_size 16 \
  -sink_clustering_max_diameter 30 -repair_clock_nets
set_propagated_clock [all_clocks]

# Nets of a clock tree below a net, through its buffers
proc tree_nets { root } {
  set found [list $root]
  set queue [list $root]
  while { [llength $queue] } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if { [$pin isInputSignal] && [string match BUF* [[$inst getMaster] getName]] } {
        set out [[$inst findITerm Y] getNet]
        if { $out ne "NULL" && $out ni $found } {
          lappend found $out
          lappend queue $out
        }
      }
    }
  }
  return $found
}

proc driver_of { net } {
  foreach pin [$net getITerms] {
    if { [$pin isOutputSignal] } {
      return $pin
    }
  }
  return ""
}

proc pin_name { pin } {
  return "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

# Hang the macros on the register tree
# Each macro gets a buffer of its own beside its clock pins. The buffer is
# driven from the net of its clock's tree that brings the macro closest to the
# registers' mean arrival, estimated first as 30 ps for the buffer and 0.5 ps
# for each um from the tree net's driver. Two more rounds correct the estimate
# by the arrival that each macro then shows.
proc hang_macro { inst pins correction } {
  set block [ord::get_db_block]
  set name [$inst getName]
  set location [pin_location [$inst findITerm [lindex $pins 0 0]]]
  set best_net ""
  set best_error -1
  foreach net $::clock_tree_nets([lindex $pins 0 1]) {
    set driver [driver_of $net]
    if { $driver eq "" || [string match macro_clock* [[$driver getInst] getName]] } {
      continue
    }
    set gap [expr { [distance $location [pin_location $driver]] / 1000.0 }]
    set estimate [expr { [get_property [get_pins [pin_name $driver]] arrival_max_rise] \
      + 30.0 + 0.5 * $gap + $correction }]
    set error [expr { abs($estimate - $::register_mean) }]
    if { $best_error < 0 || $error < $best_error } {
      set best_error $error
      set best_net $net
    }
  }
  set buffer [$block findInst macro_clock_$name]
  if { $buffer eq "NULL" } {
    set box [$inst getBBox]
    set side [expr { [lindex $location 0] > ([$box xMin] + [$box xMax]) / 2 ? 3000 : -3000 }]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] macro_clock_$name]
    $buffer setLocation [expr { [lindex $location 0] + $side }] [lindex $location 1]
    $buffer setPlacementStatus PLACED
    set clock [odb::dbNet_create $block macro_clock_net_$name]
    $clock setSigType CLOCK
    [$buffer findITerm Y] connect $clock
    foreach pin $pins {
      [$inst findITerm [lindex $pin 0]] connect $clock
    }
  } else {
    [$buffer findITerm A] disconnect
  }
  [$buffer findITerm A] connect $best_net
}

estimate_parasitics -placement
set register_mean [mean_arrival [clock_pins_of $gated]]
dict for {name pins} $macro_clocks {
  set net_name [lindex $pins 0 1]
  if { ![info exists clock_tree_nets($net_name)] } {
    set clock_tree_nets($net_name) [tree_nets [$block findNet $net_name]]
  }
  set correction($name) 0.0
}
for { set round 0 } { $round < 3 } { incr round } {
  dict for {name pins} $macro_clocks {
    hang_macro [$block findInst $name] $pins $correction($name)
  }
  estimate_parasitics -placement
  dict for {name pins} $macro_clocks {
    set pin_names {}
    foreach pin $pins {
      lappend pin_names $name/[lindex $pin 0]
    }
    set arrival [mean_arrival [lmap pin $pins {[$block findInst $name] findITerm [lindex $pin 0]}]]
    set correction($name) [expr { $correction($name) + $arrival - $register_mean }]
    puts [format "Macro clock round %d: %s at %.1f ps, registers' mean %.1f ps" $round $name $arrival $register_mean]
  }
}

# Balance the always-on branch to the gated one
# Sign-off holds port registers to within 5% of the period of their mean
# arrival, and the always-on registers skip the root gate. The tree builder
# balances the gate's subtree against its siblings, which usually leaves the
# two within a few ps. Where the always-on registers are more than 10 ps
# early, a buffer goes in front of each of their leaf nets, one round at a
# time. The buffers are made in the database, because insert_buffer left the
# parasitics inconsistent (EST-0104) in this release.
set gated_mean [mean_arrival [clock_pins_of $gated]]
set always_on_mean [mean_arrival [clock_pins_of $always_on]]
puts [format "Mean clock arrival before balancing: gated %.1f ps, always-on %.1f ps" $gated_mean $always_on_mean]
set added 0
while { $gated_mean - $always_on_mean > 10.0 && $added < 40 } {
  set leaf_nets {}
  foreach pin [clock_pins_of $always_on] {
    set net [$pin getNet]
    if { $net ni $leaf_nets } {
      lappend leaf_nets $net
    }
  }
  foreach net $leaf_nets {
    set loads {}
    foreach pin [$net getITerms] {
      if { [$pin isInputSignal] && [$pin getInst] in $always_on } {
        lappend loads $pin
      }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] always_on_delay_$added]
    set location [pin_location [lindex $loads 0]]
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
    set clock [odb::dbNet_create $block always_on_clock_$added]
    $clock setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $clock
    foreach pin $loads {
      $pin disconnect
      $pin connect $clock
    }
    incr added
  }
  estimate_parasitics -placement
  set always_on_mean [mean_arrival [clock_pins_of $always_on]]
  set gated_mean [mean_arrival [clock_pins_of $gated]]
}
puts [format "Mean clock arrival after balancing: gated %.1f ps, always-on %.1f ps, %d buffers" \
  $gated_mean $always_on_mean $added]

# Read the constraints against the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Legalize the tree
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# Repair setup and hold
# The RAM pins need 50 ps of hold at every corner, so hold buffers go in front
# of every macro input. Setup is repaired first with a margin that the hold
# buffers may spend.
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 15 -setup_margin 0 -max_buffer_percent 60
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
report_stage "clock tree"
save_stage 4_cts
