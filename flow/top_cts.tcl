# Top clock tree

source flow/common.tcl
set_thread_count $::env(TOP_THREADS)
set design kagu_rxe
set build_dir build/$design
set views $::env(BANK_VIEWS)
set reports $build_dir/reports

# Read the placement with the bank's timing views
read_corners $corners
foreach corner $corners {
  read_liberty -corner $corner $views/rxe_bank_$corner.lib
}
read_db $build_dir/3_place.odb
read_constraints
set_platform_rc
set_repair_cells
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# Read the bank's clock insertion delay at each corner
# The bank's view gives the earliest and latest flop as the min and max
# clock_tree_path arcs of its clk pin. The top aims at the middle of the two.
proc bank_insertion { file } {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set values {}
  foreach type {min max} {
    set pattern [format {%s_clock_tree_path\s*;[^\}]*?cell_rise[^\"]*\"\s*([-0-9.eE]+)} $type]
    if { ![regexp $pattern $text -> value] } {
      error "$file gives no $type clock insertion delay for rxe_bank"
    }
    lappend values $value
  }
  return [expr { ([lindex $values 0] + [lindex $values 1]) / 2 }]
}
foreach corner $corners {
  set insertion($corner) [bank_insertion $views/rxe_bank_$corner.lib]
  puts [format "rxe_bank clock insertion delay at %s: %.1f ps" $corner $insertion($corner)]
}

proc pin_name { pin } {
  return "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

proc pin_location { pin } {
  set box [$pin getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Nominal clock arrival at a pin in ps at one corner
# With both corners in one session the late arrival is the slow corner's and
# the early one the fast corner's. The 5% derates are taken out, so that the
# arrivals compare with the banks' insertion delays.
proc arrival { pin { corner ss } } {
  set sta_pin [get_pins [pin_name $pin]]
  if { $corner eq "ss" } {
    return [expr { [get_property $sta_pin arrival_max_rise] / 1.05 }]
  }
  return [expr { [get_property $sta_pin arrival_min_rise] / 0.95 }]
}

# Take the banks and RAMs off the clock
# The tree builder would put them on a macro tree of their own. The RAMs are
# hung on the register tree afterwards and the banks on the branch that meets
# their insertion delay.
set macro_clocks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ni {rxe_bank fakeram_256x64} } {
    continue
  }
  set pin [$inst findITerm clk]
  dict set macro_clocks [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
puts "Macros taken off the tree: [dict keys $macro_clocks]"

proc driver_of { net } {
  foreach pin [$net getITerms] {
    if { [$pin isOutputSignal] } {
      return $pin
    }
  }
  foreach bterm [$net getBTerms] {
    return $bterm
  }
  return ""
}

# Clone each clock gate beside its registers
# Synthesis gives each load enable one gate. The tree builder makes one tree
# for each gate output, so a gate whose registers spread over the row puts a
# die-wide tree behind it, and the first trial tree spread 650 ps. Each gate's
# loads are therefore split into groups of at most 16 close together, the size
# of the tree's leaf clusters, and every group gets its own copy of the gate,
# lower level first where gates are chained. Every gate ends up as a leaf
# driver of the one tree from clk, and its clock pin is early by little more
# than its own delay, which the gates' enable paths must allow for.
set gate_group 16

proc is_clock_gate { inst } {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc gate_level { gate } {
  set level 1
  set driver [driver_of [[$gate findITerm CLK] getNet]]
  while { $driver ne "" && ![string match *dbBTerm* $driver] && [is_clock_gate [$driver getInst]] } {
    incr level
    set driver [driver_of [[[$driver getInst] findITerm CLK] getNet]]
  }
  return $level
}

# Split located pins into groups of at most size, halving the longer side
proc split_pins { pins size } {
  if { [llength $pins] <= $size } {
    return [list $pins]
  }
  set xs [lmap pin $pins { lindex $pin 1 }]
  set ys [lmap pin $pins { lindex $pin 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set sorted [lsort -integer -index [expr { $width >= $height ? 1 : 2 }] $pins]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [split_pins [lrange $sorted 0 [expr { $half - 1 }]] $size] \
    [split_pins [lrange $sorted $half end] $size]]
}

proc clone_gate { gate size } {
  set block [ord::get_db_block]
  set output [[$gate findITerm GCLK] getNet]
  set pins {}
  foreach pin [$output getITerms] {
    if { [$pin isInputSignal] } {
      lappend pins [concat [list $pin] [pin_location $pin]]
    }
  }
  set copy 0
  foreach group [split_pins $pins $size] {
    set x [expr { round([tcl::mathop::+ {*}[lmap pin $group { lindex $pin 1 }]] / double([llength $group])) }]
    set y [expr { round([tcl::mathop::+ {*}[lmap pin $group { lindex $pin 2 }]] / double([llength $group])) }]
    if { $copy == 0 } {
      $gate setLocation $x $y
      incr copy
      continue
    }
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$copy"]
    foreach input {CLK ENA SE} {
      [$clone findITerm $input] connect [[$gate findITerm $input] getNet]
    }
    set net [odb::dbNet_create $block "[$output getName]_copy$copy"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach pin $group {
      [lindex $pin 0] disconnect
      [lindex $pin 0] connect $net
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr copy
  }
  return [expr { $copy - 1 }]
}

set gates {}
foreach inst [$block getInsts] {
  if { [is_clock_gate $inst] } {
    lappend gates [list [gate_level $inst] $inst]
  }
}
set copies 0
foreach item [lsort -integer -decreasing -index 0 $gates] {
  incr copies [clone_gate [lindex $item 1] $gate_group]
}
puts "Clock gates: [llength $gates] gates, $copies copies added"

# Buffer the gates' enables and legalize the copies
estimate_parasitics -placement
repair_design
detailed_placement

# Build the register trees
# Buffers are LVT, and clock wires are estimated on M5. Levels are balanced,
# so that an ungated leaf gets a buffer where a gated one has its gate.
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable -sink_clustering_size 16 \
  -sink_clustering_max_diameter 30 -balance_levels -repair_clock_nets

# Read the constraints against the built tree and legalize it
# The macros are aimed at arrivals measured after legalization, because the
# tree builder's buffers move when they are legalized, which in a trial moved
# the registers' mean arrival by 185 ps after the banks had been aimed.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# Clock arrivals of the top's registers of one clock at one corner
# Returns a list of pairs of instance and arrival in ps.
proc register_arrivals { clock corner } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match SDF* [[$inst getMaster] getName]] } {
      continue
    }
    set pin [$inst findITerm CLK]
    if { [lmap item [get_property [get_pins [pin_name $pin]] clocks] { get_name $item }] ne $clock } {
      continue
    }
    lappend found [list $inst [arrival $pin $corner]]
  }
  return $found
}

proc spread { values } {
  set sum 0.0
  foreach value $values {
    set sum [expr { $sum + $value }]
  }
  return [list [expr { $sum / [llength $values] }] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Report the arrivals of the top's registers, also by clock gate levels
# Returns the mean arrival in ps.
proc report_arrivals { clock corner } {
  set arrivals [register_arrivals $clock $corner]
  lassign [spread [lmap item $arrivals { lindex $item 1 }]] mean earliest latest
  puts [format "Top registers of %s at %s: clock arrival mean %.1f ps, %.1f to %.1f ps, spread %.1f ps" \
    $clock $corner $mean $earliest $latest [expr { $latest - $earliest }]]
  set levels {}
  foreach item $arrivals {
    set driver [driver_of [[[lindex $item 0] findITerm CLK] getNet]]
    set level 0
    while { $driver ne "" && ![string match *dbBTerm* $driver] } {
      set inst [$driver getInst]
      if { [is_clock_gate $inst] } {
        incr level
        set driver [driver_of [[$inst findITerm CLK] getNet]]
      } elseif { [string match BUF* [[$inst getMaster] getName]] || [string match INV* [[$inst getMaster] getName]] } {
        set driver [driver_of [[$inst findITerm A] getNet]]
      } else {
        break
      }
    }
    dict lappend levels $level [lindex $item 1]
  }
  foreach item [lrange [lsort -real -decreasing -index 1 $arrivals] 0 2] {
    lassign [pin_location [[lindex $item 0] findITerm CLK]] x y
    puts [format "  late: %s at %.1f %.1f um, %.1f ps" [[lindex $item 0] getName] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [lindex $item 1]]
  }
  foreach level [lsort -integer [dict keys $levels]] {
    lassign [spread [dict get $levels $level]] level_mean level_min level_max
    puts [format "  %d gate levels: %5d registers, mean %.1f ps, %.1f to %.1f ps" $level \
      [llength [dict get $levels $level]] $level_mean $level_min $level_max]
  }
  return $mean
}
foreach corner $corners {
  set register_mean($corner) [report_arrivals clk $corner]
}

# Collect the nets of a clock tree below its root net
proc tree_nets { root } {
  set found [list $root]
  for { set index 0 } { $index < [llength $found] } { incr index } {
    foreach pin [[lindex $found $index] getITerms] {
      set inst [$pin getInst]
      if { [$pin isInputSignal] && [string match BUF* [[$inst getMaster] getName]] } {
        set out [[$inst findITerm Y] getNet]
        if { $out ne "NULL" && $out ni $found } {
          lappend found $out
        }
      }
    }
  }
  return $found
}

# Drive a macro's clock pin from the tree net that meets its targets
# The candidates are the nets of the trees below the macro's own clock net and
# its gate's copies, so a macro behind a clock gate stays behind it. Each macro
# gets its own buffer beside the clock pin. The arrival through a candidate net
# is estimated at the slow corner as 30 ps for the buffer and 0.5 ps for each
# um from the net's driver, at the fast corner as that times the ratio of the
# registers' mean arrivals, plus a correction for each corner measured in the
# round before. The net with the least error at the worse corner is taken.
proc hang_macro { inst nets targets corrections } {
  global corners register_mean
  set block [ord::get_db_block]
  set name [$inst getName]
  set pin [$inst findITerm clk]
  set location [pin_location $pin]
  set best_net ""
  set best_error -1
  foreach net $nets {
    set driver [driver_of $net]
    if { $driver eq "" } {
      continue
    }
    if { [string match *dbBTerm* $driver] } {
      set origin [pin_location [lindex [$driver getBPins] 0]]
    } else {
      if { [string match macro_clock* [[$driver getInst] getName]] } {
        continue
      }
      set origin [pin_location $driver]
    }
    set gap [expr { (abs([lindex $location 0] - [lindex $origin 0]) + abs([lindex $location 1] - [lindex $origin 1])) / 1000.0 }]
    set error 0.0
    foreach corner $corners {
      set start [expr { [string match *dbBTerm* $driver] ? 0.0 : [arrival $driver $corner] }]
      set scale [expr { $register_mean($corner) / $register_mean([lindex $corners 0]) }]
      set estimate [expr { $start + $scale * (30.0 + 0.5 * $gap) + [dict get $corrections $corner] }]
      set error [expr { max($error, abs($estimate - [dict get $targets $corner])) }]
    }
    if { $best_error < 0 || $error < $best_error } {
      set best_error $error
      set best_net $net
    }
  }
  set buffer [$block findInst macro_clock_$name]
  if { $buffer eq "NULL" } {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] macro_clock_$name]
    set box [$inst getBBox]
    set offset [expr { [lindex $location 1] < ([$box yMin] + [$box yMax]) / 2 ? -2000 : 2000 }]
    if { [[$inst getMaster] getName] eq "fakeram_256x64" } {
      $buffer setLocation [expr { [lindex $location 0] + 2000 }] [lindex $location 1]
    } else {
      $buffer setLocation [lindex $location 0] [expr { [lindex $location 1] + $offset }]
    }
    $buffer setPlacementStatus PLACED
    set clock [odb::dbNet_create $block macro_clock_net_$name]
    $clock setSigType CLOCK
    [$buffer findITerm Y] connect $clock
    $pin connect $clock
  } else {
    [$buffer findITerm A] disconnect
  }
  [$buffer findITerm A] connect $best_net
}

# Hang the banks and RAMs in three rounds
# A bank's flops see its clock pin's arrival plus its insertion delay, so at
# each corner its pin aims that much ahead of the top registers' mean. A RAM
# aims at the mean. The estimate can overshoot, so each macro keeps the net of
# its best round, judged at its worse corner.
dict for {name net} $macro_clocks {
  if { ![info exists clock_tree_nets($net)] } {
    set clock_tree_nets($net) {}
    foreach candidate [$block getNets] {
      if { [$candidate getName] eq $net || [string match "${net}_copy*" [$candidate getName]] } {
        lappend clock_tree_nets($net) {*}[tree_nets $candidate]
      }
    }
  }
  set inst [$block findInst $name]
  set is_bank [expr { [[$inst getMaster] getName] eq "rxe_bank" }]
  set target($name) {}
  set correction($name) {}
  foreach corner $corners {
    dict set target($name) $corner [expr { $register_mean($corner) - ($is_bank ? $insertion($corner) : 0.0) }]
    dict set correction($name) $corner 0.0
  }
  set best_error($name) -1
}
for { set round 0 } { $round < 3 } { incr round } {
  dict for {name net} $macro_clocks {
    hang_macro [$block findInst $name] $clock_tree_nets($net) $target($name) $correction($name)
  }
  estimate_parasitics -placement
  dict for {name net} $macro_clocks {
    set pin [[$block findInst $name] findITerm clk]
    set worst 0.0
    set line [format "Round %d: %-36s" $round $name]
    foreach corner $corners {
      set error [expr { [arrival $pin $corner] - [dict get $target($name) $corner] }]
      dict set correction($name) $corner [expr { [dict get $correction($name) $corner] + $error }]
      set worst [expr { max($worst, abs($error)) }]
      append line [format " %s pin %6.1f ps, target %6.1f ps;" $corner [arrival $pin $corner] [dict get $target($name) $corner]]
    }
    if { $best_error($name) < 0 || $worst < $best_error($name) } {
      set best_error($name) $worst
      set chosen_net($name) [[[$block findInst macro_clock_$name] findITerm A] getNet]
    }
    puts $line
  }
}
dict for {name net} $macro_clocks {
  set input [[$block findInst macro_clock_$name] findITerm A]
  $input disconnect
  $input connect $chosen_net($name)
}

# Legalize the macros' clock buffers
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# Report the skew across the hierarchy at each corner
# The top's own registers share 40 ps and the alignment of the banks 20 ps.
# A bank's flops are taken at its clock pin plus the middle of its insertion
# delay, and the spread inside a bank is the bank's own share.
foreach corner $corners {
  set register_mean($corner) [report_arrivals clk $corner]
  set offsets {}
  foreach inst [lsort [dict keys $macro_clocks]] {
    set pin_arrival [arrival [[$block findInst $inst] findITerm clk] $corner]
    if { [string match u_bank* $inst] } {
      set flops [expr { $pin_arrival + $insertion($corner) }]
      lappend offsets [expr { $flops - $register_mean($corner) }]
      puts [format "%s at %s: clock pin %.1f ps, flops %.1f ps, %+.1f ps from the top's mean" \
        $inst $corner $pin_arrival $flops [expr { $flops - $register_mean($corner) }]]
    } else {
      puts [format "%s at %s: clock pin %.1f ps, %+.1f ps from the top's mean" \
        $inst $corner $pin_arrival [expr { $pin_arrival - $register_mean($corner) }]]
    }
  }
  lassign [spread $offsets] - earliest latest
  puts [format "Banks at %s: %+.1f to %+.1f ps from the top's mean, %.1f ps apart" \
    $corner $earliest $latest [expr { $latest - $earliest }]]
}
report_arrivals ring_clk [lindex $corners 0]

# Repair setup and hold
# The RAM pins need 50 ps of hold at every corner. Setup is repaired first
# with a margin that the hold buffers may spend.
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 5 -setup_margin 0 -max_buffer_percent 40
detailed_placement
global_connect
check_placement -verbose
check_supplies
estimate_parasitics -placement
report_stage 4_cts
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/4_cts_hold.rpt

# Report the banks' port paths
# At ideal clocks each must keep the top's reserve of 160 ps for skew and OCV.
set bank_cells [get_cells -filter "ref_name == rxe_bank" *]
set bank_inputs [get_pins -of_objects $bank_cells -filter "direction == input"]
set bank_outputs [get_pins -of_objects $bank_cells -filter "direction == output"]
report_checks -to $bank_inputs -path_delay max -group_path_count 5 -format end > $reports/4_cts_bank_ports.rpt
report_checks -through $bank_outputs -path_delay max -group_path_count 5 -format end >> $reports/4_cts_bank_ports.rpt
report_checks -through $bank_outputs -path_delay max -format full_clock_expanded >> $reports/4_cts_bank_ports.rpt
save_stage 4_cts
