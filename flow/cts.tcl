# Bank clock tree

source flow/common.tcl
# The bank's thread count from mk/pnr.mk (BANK_THREADS), over common.tcl's 4
if { [info exists ::env(BANK_THREADS)] && $::env(BANK_THREADS) ne "" } {
  set_thread_count $::env(BANK_THREADS)
}

# Hold on the port paths, one corner a session
# The port budgets count from the register nearest the registers' mean
# arrival (at_mean_arrival), and with both corners in one session one register
# stands for both, which reads port setup about 11 ps worse and port hold about
# 9 ps better than sign-off, which loads one corner a session. The tree step's
# repair therefore stopped with RSZ-0064 at the data_q and header_q inputs
# (run 07). Those registers' D pins hang straight on the port buffers, and
# their hold misses at FF are the short ones of the 640 port paths, while the
# long ones bind setup at SS. So the port step reads each corner in a session
# of its own: an SS session writes every port endpoint's setup and hold slack
# (CTS_STEP=port_read), and an FF session (CTS_STEP=port_hold) puts HB delay
# cells in front of each port endpoint that is short of the margin, by
# insert_buffer on that one load pin, so that no other path is slowed, and
# never more than the endpoint's SS setup slack allows. The margin is 14 ps,
# since routing and the ECO's second route took up to 13 ps of FF hold from
# the header_q inputs after the tree met 8 ps there (run bank-10).
set port_hold_margin 14.0
if { [info exists ::env(PORT_HOLD_MARGIN)] && $::env(PORT_HOLD_MARGIN) ne "" } {
  set port_hold_margin $::env(PORT_HOLD_MARGIN)
}
set port_setup_margin 8.0
# Delay cells, SLVT, whose SS delay over FF delay (1.70 to 1.75 in the
# Liberty) is the least of the kit's delay cells: the tree step's RVT HB4
# gives 41.5 ps at FF for 87.1 at SS (2.10). Library delays at 10 ps slew and
# a small load, FF then SS; on a path they count with the 0.95 early and 1.05
# late derates, and 10% more at SS for slew.
set port_delay_cells {HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL}
set port_cell_delay [dict create \
  HB1xp67_ASAP7_75t_SL {11.1 18.8} HB2xp67_ASAP7_75t_SL {16.8 28.6} \
  HB3xp67_ASAP7_75t_SL {23.0 39.9} HB4xp67_ASAP7_75t_SL {30.1 52.5} \
  HB1xp67_ASAP7_75t_L {12.7 22.7} HB2xp67_ASAP7_75t_L {19.1 35.1} \
  HB3xp67_ASAP7_75t_L {26.2 49.2} HB4xp67_ASAP7_75t_L {34.3 64.8} \
  HB1xp67_ASAP7_75t_R {15.1 29.4} HB2xp67_ASAP7_75t_R {22.9 46.5} \
  HB3xp67_ASAP7_75t_R {31.7 65.9} HB4xp67_ASAP7_75t_R {41.5 87.1}]
proc port_cell_ff { cell } {
  return [expr { 0.95 * [lindex [dict get $::port_cell_delay $cell] 0] }]
}
proc port_cell_ss { cell {scale 1.155} } {
  return [expr { $scale * [lindex [dict get $::port_cell_delay $cell] 1] }]
}

# Port endpoints with their worst slack: {pin_name {setup hold}}
# An endpoint is a port endpoint when its worst hold path starts at an input
# port. Setup is that endpoint's worst setup slack from any start.
proc port_endpoint_slacks { {limit 1e9} } {
  set found {}
  set paths [find_timing_paths -path_delay min -from [all_inputs -no_clocks] \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit]
  # Path ends are read before any pin property, which may search again and
  # free them (a crash in this release).
  set ends {}
  foreach path $paths {
    lappend ends [list [get_property $path endpoint] [get_property $path slack]]
  }
  foreach item $ends {
    lassign $item end hold
    set setup [get_property $end slack_max]
    if { $setup eq "" || $setup eq "INF" || $setup > 1e6 } {
      set setup 1e9
    }
    dict set found [get_full_name $end] [list $setup $hold $end]
  }
  return $found
}

proc write_port_slacks { file_name } {
  set slacks [port_endpoint_slacks 60]
  set file [open $file_name w]
  dict for {pin values} $slacks {
    puts $file [list $pin {*}[lrange $values 0 1]]
  }
  close $file
  puts "Port endpoints within 60 ps of hold: [dict size $slacks], written to $file_name"
}

proc read_port_slacks { file_name } {
  set found {}
  set file [open $file_name]
  while { [gets $file line] >= 0 } {
    if { [llength $line] >= 3 } {
      dict set found [lindex $line 0] [lrange $line 1 2]
    }
  }
  close $file
  return $found
}

# Summary of the port endpoints at this session's corner
proc report_port_paths { label } {
  set slacks [port_endpoint_slacks 60]
  set worst_hold 1e9
  set worst_setup 1e9
  set short 0
  dict for {pin values} $slacks {
    lassign $values setup hold
    set worst_hold [expr { min($worst_hold, $hold) }]
    set worst_setup [expr { min($worst_setup, $setup) }]
    if { $hold < $::port_hold_margin } {
      incr short
    }
  }
  puts [format "Port paths %s, corner %s: %d endpoints within 60 ps of hold, worst hold %.1f ps,\
    %d under the %.0f ps margin, worst setup of those %.1f ps" \
    $label $::corners [dict size $slacks] $worst_hold $short $::port_hold_margin $worst_setup]
}

# Delay cells of other flavors on a port endpoint's input chain
# Walks back from the endpoint through buffers and delay cells that drive
# nothing else, and returns the HB cells that are not SLVT.
proc port_chain_slow_cells { load } {
  set found {}
  set pin [sta::sta_to_db_pin $load]
  for { set depth 0 } { $depth < 8 } { incr depth } {
    set net [$pin getNet]
    if { $net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] } {
      break
    }
    set driver ""
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } {
        set driver $term
      }
    }
    if { $driver eq "" } {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { ![regexp {^(HB\dxp67|BUFx\d+f?)_ASAP7_75t_(L|R|SL)$} $master -> kind flavor] } {
      break
    }
    if { [string match HB* $kind] && $flavor ne "SL" } {
      lappend found $inst
    }
    set pin [$inst findITerm A]
  }
  return $found
}

# Put delay cells in front of the port endpoints short of hold
# Each round adds one cell to each endpoint still short at this (FF) session's
# corner, or short at SS by the slacks of the SS session, sized by what is
# missing, as long as the SS setup slack that is left stays over the setup
# margin. Where no cell fits, the RVT or LVT delay cells that the tree step's
# repair left on that endpoint's own input chain become SLVT, which gives back
# about twice as much SS setup as FF hold, and the next round adds cells. The
# cells get names of their own, port_hold_N, and are not to be touched by
# later repair, whose two-corner reading sees port setup 11 ps worse.
proc repair_port_hold { ss_slacks } {
  set block [ord::get_db_block]
  set added_ss [dict create]
  set hold_shift [dict create]
  set count 0
  set swapped 0
  set skipped {}
  for { set round 0 } { $round < 6 } { incr round } {
    set slacks [port_endpoint_slacks [expr { $::port_hold_margin + 30.0 }]]
    set moves 0
    dict for {pin values} $slacks {
      lassign $values setup_ff hold_ff load
      # SS setup spent so far, and the SS hold change so far (taken small for
      # inserted cells and large for swapped ones)
      set spent [expr { [dict exists $added_ss $pin] ? [dict get $added_ss $pin] : 0.0 }]
      set shift [expr { [dict exists $hold_shift $pin] ? [dict get $hold_shift $pin] : 0.0 }]
      set need [expr { $::port_hold_margin - $hold_ff }]
      set setup_ss 1e9
      if { [dict exists $ss_slacks $pin] } {
        lassign [dict get $ss_slacks $pin] setup_ss hold_ss
        set need_ss [expr { ($::port_hold_margin - ($hold_ss + $shift)) / 1.75 }]
        set need [expr { max($need, $need_ss) }]
      } elseif { $hold_ff < $::port_hold_margin } {
        puts "Port endpoint $pin has no SS slack on record, left alone"
        continue
      }
      if { $need <= 0.0 } {
        continue
      }
      # Room at SS for more delay
      set room [expr { $setup_ss - $spent - $::port_setup_margin }]
      set cell ""
      foreach candidate $::port_delay_cells {
        set cell $candidate
        if { [port_cell_ff $candidate] >= $need } {
          break
        }
      }
      while { $cell ne "" && [port_cell_ss $cell] > $room } {
        set index [lsearch $::port_delay_cells $cell]
        set cell [expr { $index > 0 ? [lindex $::port_delay_cells [expr { $index - 1 }]] : "" }]
      }
      if { $cell eq "" } {
        # Make the chain's own delay cells SLVT
        set slow [port_chain_slow_cells $load]
        if { [llength $slow] } {
          foreach inst $slow {
            set master [[$inst getMaster] getName]
            regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} faster
            $inst swapMaster [[ord::get_db] findMaster $faster]
            set spent [expr { $spent - ([port_cell_ss $master 0.95] - [port_cell_ss $faster 0.95]) }]
            set shift [expr { $shift - ([port_cell_ss $master] - [port_cell_ss $faster]) }]
            incr swapped
          }
          dict set added_ss $pin $spent
          dict set hold_shift $pin $shift
          incr moves
          continue
        }
        if { $pin ni $skipped } {
          lappend skipped $pin
          puts [format "Port endpoint %s: hold %.1f ps at this corner, SS setup %.1f ps leaves no room" \
            $pin $hold_ff [expr { $setup_ss - $spent }]]
        }
        continue
      }
      set location [pin_location [sta::sta_to_db_pin $load]]
      set name port_hold_$::port_hold_count
      insert_buffer -buffer_cell $cell -load_pins $load -buffer_name $name \
        -net_name port_hold_net_$::port_hold_count \
        -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
      incr ::port_hold_count
      dict set added_ss $pin [expr { $spent + [port_cell_ss $cell] }]
      dict set hold_shift $pin [expr { $shift + [port_cell_ss $cell 0.95] }]
      incr moves
      incr count
    }
    estimate_parasitics -placement
    puts "Port hold round $round: $moves moves"
    if { $moves == 0 } {
      break
    }
  }
  foreach inst [$block getInsts] {
    if { [string match port_hold_* [$inst getName]] } {
      $inst setDoNotTouch 1
    }
  }
  puts "Port hold cells inserted: $count on [dict size $added_ss] endpoints, $swapped delay cells made SLVT,\
    [llength $skipped] endpoints without setup room"
}

proc next_port_hold_index { } {
  set index 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp {^port_hold_(\d+)$} [$inst getName] -> number] && $number >= $index } {
      set index [expr { $number + 1 }]
    }
  }
  return $index
}

proc pin_location { pin } {
  set box [$pin getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Legalize only the new cells
# The placed cells are locked around the legalizer, so that only the delay
# cells move into free sites.
proc place_new_cells { pattern } {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && ![string match $pattern [$inst getName]] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

set cts_step tree
if { [info exists ::env(CTS_STEP)] && $::env(CTS_STEP) ne "" } {
  set cts_step $::env(CTS_STEP)
}
set port_stage 4_cts
if { [info exists ::env(PORT_STAGE)] && $::env(PORT_STAGE) ne "" } {
  set port_stage $::env(PORT_STAGE)
}

if { $cts_step eq "port_read" } {
  # One corner's reading of the port paths, and the slacks on record
  set ::clock_tree_built 1
  load_stage_wired $port_stage
  set_propagated_clock [all_clocks]
  file mkdir $build_dir/reports
  puts "Report for $port_stage, corner $corners alone"
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_port_paths "at $port_stage"
  report_checks -path_delay min -group_path_count 3 -format end
  report_checks -path_delay max -group_path_count 5 -format end
  write_port_slacks $build_dir/reports/port_slack_[file tail $port_stage]_$corners.txt
  exit 0
} elseif { $cts_step eq "port_hold" } {
  # Delay cells on the short port paths, in an FF session
  if { $corners ne "ff" } {
    error "the port hold step reads the FF corner alone (CORNERS=ff)"
  }
  set ::clock_tree_built 1
  load_stage_wired $port_stage
  set_propagated_clock [all_clocks]
  set_repair_cells
  set ss_slacks [read_port_slacks $build_dir/reports/port_slack_[file tail $port_stage]_ss.txt]
  report_port_paths "before the delay cells"
  set ::port_hold_count [next_port_hold_index]
  repair_port_hold $ss_slacks
  place_new_cells port_hold_*
  global_connect
  check_placement -verbose
  estimate_parasitics -placement
  report_port_paths "after the delay cells"
  report_stage "port hold at FF"
  save_stage $port_stage
  exit 0
} elseif { $cts_step ne "tree" } {
  error "unknown clock tree step $cts_step"
}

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

# Balance the gated groups
# The tree builder takes each leaf clock gate's clock pin as a sink and
# builds the gate's own subtree after it, so groups behind a deep gate came
# out up to 110 ps after those behind a shallow one at SS (run bank-11),
# against the 40 ps that the bank's share of the hierarchy's skew allows. A
# group is the set of registers behind one leaf gate, or on one leaf net of
# the root gate's own tree. An early group gets a chain of buffers ahead of
# its gate's clock pin or its leaf buffer, until its mean arrival is within
# one buffer of the latest group's. Buffers are made in the database, as for the
# always-on branch below.
proc clock_group_of { inst } {
  set net [[$inst findITerm CLK] getNet]
  set leaf $net
  for { set depth 0 } { $depth < 40 } { incr depth } {
    set output [driver_of $net]
    if { $output eq "" } {
      return ""
    }
    set driver [$output getInst]
    if { [string match ICG* [[$driver getMaster] getName]] } {
      if { $driver eq $::root_gate_inst } {
        return net:[$leaf getName]
      }
      return gate:[$driver getName]
    }
    set net [[$driver findITerm A] getNet]
    if { $net eq "NULL" } {
      return ""
    }
  }
  return ""
}

proc insert_clock_chain { pins count prefix } {
  set block [ord::get_db_block]
  set net [[lindex $pins 0] getNet]
  set location [pin_location [lindex $pins 0]]
  set first ""
  for { set step 0 } { $step < $count } { incr step } {
    set index $::clock_group_buffers
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] ${prefix}_$index]
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
    set clock [odb::dbNet_create $block ${prefix}_net_$index]
    $clock setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $clock
    if { $first eq "" } {
      set first $buffer
    }
    set net $clock
    incr ::clock_group_buffers
  }
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  return $first
}

# The balancing is off unless CLOCK_GROUP_BALANCE is 1. Balanced at SS, the
# port registers' groups came out about 20 to 60 ps after the register that
# the port budgets count from at FF, and the port step then needed 892 delay
# cells on 532 input endpoints, 342 of them without setup room (run bank-12).
if { [info exists ::env(CLOCK_GROUP_BALANCE)] && $::env(CLOCK_GROUP_BALANCE) eq "1" } {
  # The root gate was sized to ICGx8DC at placement and is the only one
  set root_gate_inst ""
  foreach inst [$block getInsts] {
    if { [string match ICGx8DC* [[$inst getMaster] getName]] } {
      set root_gate_inst $inst
    }
  }
  if { $root_gate_inst eq "" } {
    error "no root clock gate"
  }

  # Find the groups and aim them at the latest
  # Every chain drives one pin, a gate's clock pin or the input of a leaf net's
  # own buffer, so that the leaf keeps its driver. A buffer then costs 20 to
  # 24 ps at SS, and each round adds whole buffers short of the target, so that
  # no group passes the latest. A buffer driving the registers themselves came
  # out 29 to 47 ps and put the port registers 30 ps after the registers'
  # mean, which cost 892 hold cells at the port inputs.
  estimate_parasitics -placement
  set groups [dict create]
  foreach inst $gated {
    set group [clock_group_of $inst]
    if { $group ne "" } {
      dict lappend groups $group [$inst findITerm CLK]
    }
  }
  set target -1e9
  dict for {group pins} $groups {
    set target [expr { max($target, [mean_arrival $pins]) }]
  }
  set clock_group_buffers 0
  set group_step 20.0
  set heads [dict create]
  for { set round 0 } { $round < 5 } { incr round } {
    set means [dict create]
    dict for {group pins} $groups {
      dict set means $group [mean_arrival $pins]
    }
    set sorted [lsort -real [dict values $means]]
    puts [format "Clock groups round %d: %d groups, means %.1f to %.1f ps, target %.1f ps" \
      $round [dict size $groups] [lindex $sorted 0] [lindex $sorted end] $target]
    set added 0
    dict for {group mean} $means {
      if { [dict exists $heads $group] } {
        set pins [list [[dict get $heads $group] findITerm A]]
      } elseif { [string match gate:* $group] } {
        set pins [list [[$block findInst [string range $group 5 end]] findITerm CLK]]
      } else {
        set leaf_driver [driver_of [$block findNet [string range $group 4 end]]]
        if { $leaf_driver ne "" && [string match BUF* [[[$leaf_driver getInst] getMaster] getName]] } {
          set pins [list [[$leaf_driver getInst] findITerm A]]
        } else {
          set pins [dict get $groups $group]
        }
      }
      set count [expr { int(($target - $mean - 2.0) / $group_step) }]
      if { $count < 1 } {
        continue
      }
      dict set heads $group [insert_clock_chain $pins $count clock_group_delay]
      incr added $count
    }
    puts "Clock groups round $round: $added buffers"
    if { $added == 0 } {
      break
    }
    estimate_parasitics -placement
  }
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
