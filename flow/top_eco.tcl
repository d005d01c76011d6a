# Top timing ECO

source flow/common.tcl
set_thread_count $::env(TOP_THREADS)
set design kagu_rxe
set build_dir build/$design
set views $::env(BANK_VIEWS)
set reports $build_dir/reports
file mkdir $reports
set plan_only [expr { [info exists ::env(TOP_ECO_PLAN_ONLY)] && $::env(TOP_ECO_PLAN_ONLY) ne "" \
  && $::env(TOP_ECO_PLAN_ONLY) ne "0" }]

# Rounds
# The first round starts from the clock ECO's database and the fill step's
# extraction. Each later round starts from the round before's routed
# database and its extraction, to mend what those routed wires show (slew
# of a detoured net, setup that the estimates missed, hold that the delay
# cells left).
set eco_round 1
if { [info exists ::env(TOP_ECO_ROUND)] && $::env(TOP_ECO_ROUND) ne "" } {
  set eco_round $::env(TOP_ECO_ROUND)
}
if { $eco_round == 1 } {
  set source_stage 6_1_clock
  set source_spef $build_dir/6_1_fill.spef
  set clock_list $build_dir/eco_clock_nets.txt
  set marker_report $reports/5_route_drc.rpt
  set target 6_2_eco
  set prefix eco
} elseif { $eco_round in {2 3} } {
  set source_stage 6_${eco_round}_eco
  set source_spef $build_dir/$source_stage.spef
  set clock_list ""
  set previous_prefix [expr { $eco_round == 2 ? "eco" : "eco2" }]
  set marker_report $reports/${previous_prefix}_drc.rpt
  set target 6_[expr { $eco_round + 1 }]_eco
  set prefix eco$eco_round
} else {
  error "TOP_ECO_ROUND must be 1, 2 or 3, not '$eco_round'"
}
foreach file [concat [list $build_dir/$source_stage.odb $source_spef] [expr { $clock_list eq "" ? {} : [list $clock_list] }]] {
  if { ![file exists $file] } {
    error "no $file: run the stages before round $eco_round of the timing ECO first"
  }
}

# Read the filled top with the bank's timing views
set ::clock_tree_built 1
read_corners $corners
foreach corner $corners {
  read_bank_view $views $corner
}
read_db $build_dir/$source_stage.odb
set_platform_rc
set_repair_cells
source flow/eco_common.tcl
source flow/top_eco_common.tcl
set block [ord::get_db_block]

# Read the fill step's parasitics over a placement estimate
# The estimate serves the nets that the ECO changes. The constraints come
# after the parasitics, because the port budgets count from the mean clock
# arrival at the time the SDC is read.
# The nets that the clock ECO changed have no extraction yet and are
# estimated, before the constraints, so that the port budgets count from the
# new mean.
estimate_parasitics -placement
read_parasitics $source_spef
set clock_changed {}
if { $clock_list ne "" } {
  set channel [open $clock_list]
  set clock_changed [split [string trim [read $channel]] \n]
  close $channel
}
estimate_nets $clock_changed
read_constraints
set_propagated_clock [all_clocks]
report_corners "the filled top with the clock ECO"

# Record the slack of each corner, and the pins over the slew limit on the
# extracted wires
set figures_before [corner_figures]
set slew_pins_before [slew_violators]
puts "Slew: [llength $slew_pins_before] pins over the limit on the extracted wires"

# Take the fill out
remove_fillers
set unwired_before [unwired_nets]
set slvt_before [slvt_share]
puts "SLVT cells: $slvt_before"

# Start the incremental global route
# The layers and reserves are those of the top's global route. The router
# notes every net whose pins change from here on, and routes only those
# nets at the end, over the top's wires.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.0
set core [$block getCoreArea]
set rows {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "rxe_bank" } {
    lappend rows [[$inst getBBox] yMin] [[$inst getBBox] yMax]
  }
}
if { [llength $rows] != 8 } {
  error "expected four rxe_bank instances, found [expr { [llength $rows] / 2 }]"
}
set row_low [tcl::mathfunc::min {*}$rows]
set row_high [tcl::mathfunc::max {*}$rows]
foreach {low high} [list [$core yMin] $row_low $row_high [$core yMax]] {
  set strip [lmap value [list [$core xMin] $low [$core xMax] $high] { ord::dbu_to_microns $value }]
  set_global_routing_region_adjustment $strip -layer M4 -adjustment 0.5
}
global_route -start_incremental

# Record the placement
# A change of threshold flavor keeps the footprint, so a master is recorded
# without its flavor.
proc footprint { inst } {
  return [list [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {}] [$inst getLocation]]
}
set before [dict create]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [footprint $inst]
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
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
# The clock ECO's nets count as changed throughout.
set clock_changed_set [dict create]
foreach name $clock_changed {
  dict set clock_changed_set $name 1
}
proc changed_nets { } {
  set changed {}
  foreach net [$::block getNets] {
    set name [$net getName]
    if { [$net getSigType] ni {POWER GROUND}
         && ([dict exists $::clock_changed_set $name]
             || ![dict exists $::pins_before $name] || [dict get $::pins_before $name] ne [pin_signature $net]) } {
      lappend changed $net
    }
  }
  return $changed
}

# Give the changed nets estimated wires
# An edit takes the extracted parasitics off every net whose pins it
# changes, and the timer would read those wires as zero. Reading the kept
# extraction clears every estimate, so the changed nets are left out of it
# and estimated again one by one.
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
  puts [exec python3 flow/spef_keep.py $::source_spef $::build_dir/eco_kept.spef $listing]
  estimate_parasitics -placement
  read_parasitics $::build_dir/eco_kept.spef
  estimate_nets $changed
  puts "Parasitics: [llength $changed] changed nets estimated from placement, the rest extracted"
}

# Find the clock network
# The timer's clock nets and the nets that the tree marked as clock nets
# are both taken.
set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getName] $net
}
foreach net [$block getNets] {
  if { [$net getSigType] eq "CLOCK" } {
    dict set clock_nets [$net getName] $net
  }
}
if { [dict size $clock_nets] == 0 } {
  error "no clock net found"
}

# Cells that the ECO never changes
# The banks, the RAMs and every cell with a pin on a clock net keep their
# masters, because a new footprint of a register or clock cell would move
# pins of a routed clock net. Cells already held stay held.
set fixed {}
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] } {
    continue
  }
  set keep [[$inst getMaster] isBlock]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [dict exists $clock_nets [$net getName]] } {
      set keep 1
    }
  }
  if { $keep } {
    lappend fixed $inst
  }
}
puts "Cells held: [llength $fixed] banks, RAMs and cells on [dict size $clock_nets] clock nets"
proc hold_fixed_cells { hold } {
  foreach inst $::fixed {
    $inst setDoNotTouch $hold
  }
}

# Upsize the return bus chains
# Each bit runs about 500 um from the banks through three OR2x2 and the
# small repeaters of the route's repair. On the same wires, BUFx12f and OR2x6
# took bit 158 of run top-11 from -274.0 to +90.2 ps at SS.
proc upsize_return_chains { margin } {
  set upsized 0
  set ends 0
  foreach path_end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 5000 -endpoint_path_count 1 \
                      -to [get_pins {u_write_data.bus_data_q*/D}]] {
    incr ends
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if { [get_property $pin is_port] } {
        continue
      }
      set inst [[sta::sta_to_db_pin $pin] getInst]
      set master [[$inst getMaster] getName]
      if { [$inst isDoNotTouch] || [[$inst getMaster] isBlock] } {
        continue
      }
      if { [regexp {^BUFx} $master] && $master ne "BUFx12f_ASAP7_75t_L" } {
        set target BUFx12f_ASAP7_75t_L
      } elseif { [regexp {^OR2x} $master] && $master ne "OR2x6_ASAP7_75t_L" } {
        set target OR2x6_ASAP7_75t_L
      } else {
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster $target]
      incr upsized
    }
  }
  puts "Return bus: $upsized repeaters and ORs upsized on $ends paths under $margin ps"
}

# Mend setup
# The return chains first, then slew and capacitance, then sizing and
# buffering by the resizer, and threshold flavor swaps on what is left. The
# SLVT swaps come last, because their leakage counts against the idle ratio.
set repair_iterations 3000
if { [info exists ::env(TOP_ECO_SETUP_ITERATIONS)] && $::env(TOP_ECO_SETUP_ITERATIONS) ne "" } {
  set repair_iterations $::env(TOP_ECO_SETUP_ITERATIONS)
}
hold_fixed_cells 1
upsize_return_chains 5.0
refresh_parasitics
report_corners "the return chains"

# Run a repair around the nets it cannot buffer
# The resizer stops (RSZ-3006) on a net with a held load, such as a clock
# gate's scan enable or a bank input. Each such net is held and the repair
# run again, up to 60 times.
proc repair_around_stops { command } {
  set held {}
  for { set try 0 } { $try < 60 } { incr try } {
    utl::teeStringBegin
    set failed [catch { uplevel #0 $command } message]
    set log [utl::teeStringEnd]
    if { !$failed } {
      break
    }
    if { ![regexp {Failed to insert buffer before loads for net (\S+)} "$log $message" -> name] } {
      error $message
    }
    set net [$::block findNet $name]
    if { $net eq "NULL" } {
      error "$message: no net $name"
    }
    $net setDoNotTouch 1
    lappend held $net
    puts "Repair stopped at net $name, which is held for the rest of this repair"
  }
  if { $failed } {
    error "the repair stopped 60 times"
  }
  foreach net $held {
    $net setDoNotTouch 0
  }
  return [llength $held]
}

# Repair slew and capacitance, and read the slews again
# A repair_design that stops on a held load (RSZ-3006) leaves the late slew
# of each pin that it had found over its limit annotated at the limit, and a
# new reading of the parasitics keeps it. After the 21 stops of run top-14's
# third round, wire1928/A read 320.0 ps at SS in place of 347.7 ps, and three
# bank pins that a BUFx3 or BUFx4f drove at 36 to 45 ps read 20.0 ps, so
# every later check of the round found no pin over its limit. A repair that
# ran through without a stop left the readings as they were. The annotations
# are removed after every repair.
proc repair_slew { } {
  repair_around_stops { repair_design -slew_margin 10 -cap_margin 10 }
  sta::remove_delay_slew_annotations
  refresh_parasitics
}

# Free the banks for the slew repair
# With the views' 20 ps limit at every bank input, repair_design buffers
# the nets into the banks, and a held bank stopped it on more than 20 such
# nets (RSZ-3006, run top-14). No repair can change a bank's master.
set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "rxe_bank" } {
    lappend banks [list $inst [$inst isDoNotTouch]]
  }
}
proc free_banks { free } {
  foreach item $::banks {
    lassign $item inst held
    $inst setDoNotTouch [expr { $free ? 0 : $held }]
  }
}
free_banks 1
repair_slew

# Give the bank pins still over their slew limit repeaters of their own
# Pins held constant are included here, because the timer still reports the
# slew of a tie cell's long net at a bank pin (u_bank1's cfg_reserved at
# 378 ps on run top-14's global route).
buffer_bank_pins $prefix 10 1
free_banks 0
refresh_parasitics

# Split the nets still over the slew limit
# repair_design skips held nets, such as the skid leads between the
# channels, and it buffers a net that it does take by its own estimate of
# the wire. On run top-14's round-3 database the placement estimate reads
# 205 ps at wire1928/A, whose 170 um input net runs on M3, and the
# extraction 348 ps, because it puts 25 of the net's 32 fF at the far end of
# one 4.8 kohm segment. The repair left that net as it was. Each net with a
# pin still over the limit gets a BUFx12f halfway between its driver and
# loads.
set split_count 0
proc split_slew_nets { pins } {
  set split_nets [dict create]
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if { $pin eq "" } {
      continue
    }
    # Leave the bank pins to their repeaters
    set db_pin [sta::sta_to_db_pin $pin]
    if { [[[$db_pin getInst] getMaster] isBlock] } {
      continue
    }
    set net [$db_pin getNet]
    if { $net ne "NULL" && ![dict exists $::clock_nets [$net getName]] } {
      dict set split_nets [$net getName] $net
    }
  }
  set split 0
  dict for {name net} $split_nets {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } elseif { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { $driver eq "" || [llength $loads] == 0 } {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set load_x 0.0
    set load_y 0.0
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] lx ly
      set load_x [expr { $load_x + $lx / double([llength $loads]) }]
      set load_y [expr { $load_y + $ly / double([llength $loads]) }]
    }
    set location [list [ord::dbu_to_microns [expr { round(($x + $load_x) / 2) }]] \
      [ord::dbu_to_microns [expr { round(($y + $load_y) / 2) }]]]
    # Release the net and its loads for the insertion, which a held load stops
    set held [lmap inst [concat [list $net] [lmap iterm $loads { $iterm getInst }]] {
      expr { [$inst isDoNotTouch] ? $inst : [continue] } }]
    foreach item $held {
      $item setDoNotTouch 0
    }
    set index $::split_count
    if { [catch { insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [lmap iterm $loads { get_pins [pin_name $iterm] }] \
                    -location $location -buffer_name slew_${::prefix}_$index -net_name slew_${::prefix}_net_$index } message] } {
      puts "Slew: no buffer on net $name ($message)"
    } else {
      incr split
      incr ::split_count
    }
    foreach item $held {
      $item setDoNotTouch 1
    }
  }
  return [list [dict size $split_nets] $split]
}
set slew_pins [slew_violators]
lassign [split_slew_nets $slew_pins] over split
puts "Slew: [llength $slew_pins] pins on $over nets over the limit after repair_design, $split split by a buffer"
refresh_parasitics
report_corners "the slew repair"
repair_around_stops [list repair_timing -setup -setup_margin 5 -skip_gate_cloning -skip_buffer_removal \
  -max_iterations $repair_iterations]
refresh_parasitics
report_corners "the setup repair"
swap_to_slvt 3.0
hold_fixed_cells 0

# Refresh the parasitics after the swaps
# A master swap outside the resizer leaves the estimator's state stale, and
# the next buffer insertion stops (EST-0104).
refresh_parasitics
report_corners "the flavor swaps"

# Mend hold with delay cells
# A miss on a path from an input port gets one cell on the port's net, ahead
# of the failing loads, and any other miss a cell at its data pin. Where the
# port's net has no setup room for the cell, because another path from the
# port has little setup slack, each failing end point of that port gets its
# own cell at its data pin instead (run top-12 left rx_tuser[3..8] at -68.6
# ps of hold, whose ends have hundreds of ps of setup, for want of this). HB1xp67,
# HB2xp67 and HB4xp67 take about 17, 25 and 42 ps at FF and twice that at
# SS, so a cell goes in only where the setup slack keeps 8 ps after twice its
# FF delay.
# The margin is 10 ps, and 20 ps in the third round on paths from an input
# port: run top-14's second round did not list rx_tdata[8] into u_rx_steer's
# skid register among the end points left under its margin, and its routed
# wires then gave -13.6 ps at FF (sign-off's timing checks alone). A margin
# of 20 ps on every path took 4,374 delay cells in a stopped try of the third
# round, for 4,574 end points under it.
set hold_margin 10.0
set port_hold_margin [expr { $eco_round >= 3 ? 20.0 : 10.0 }]
set search_margin [expr { max($hold_margin, $port_hold_margin) }]
set setup_keep 8.0
proc hold_cell { need } {
  if { $need > 30.0 } {
    return [list HB4xp67_ASAP7_75t_R 42.0]
  } elseif { $need > 18.0 } {
    return [list HB2xp67_ASAP7_75t_R 25.0]
  }
  return [list HB1xp67_ASAP7_75t_R 17.0]
}
proc worst_setup_through { pins } {
  set worst 1e9
  foreach pin $pins {
    foreach path_end [find_timing_paths -through $pin -path_delay max -group_path_count 1] {
      set worst [expr { min($worst, [get_property $path_end slack]) }]
    }
  }
  return $worst
}
proc pin_location { pin } {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}
# Put hold ahead of setup where hold fails outright
# A hold miss fails at every clock rate and a setup miss only at this one,
# so an end point with negative hold slack gets its cell even without the
# setup room, as long as its setup stays above the worst setup slack at the
# start of this step. Run top-14 left 33 such end points at up to -13.0 ps
# of hold at FF.
set setup_floor [lindex [dict get [corner_figures] ss] 0]
puts [format "Hold cells may take an end point's setup down to %.1f ps where hold fails outright" $setup_floor]
set delay_cells 0
set port_cells 0
set hold_first 0
set hold_left [dict create]
for { set round 0 } { $round < 4 } { incr round } {
  # Path ends go stale once the netlist changes, so the pins are named first
  set port_loads [dict create]
  set port_need [dict create]
  set port_ends [dict create]
  set endpoints [dict create]
  set end_margin [dict create]
  foreach path_end [find_timing_paths -path_delay min -slack_max $search_margin -group_path_count 20000 -endpoint_path_count 1] {
    set end [get_property $path_end endpoint]
    if { [get_property $end is_port] } {
      continue
    }
    set slack [get_property $path_end slack]
    set start [get_property $path_end startpoint]
    set from_port [expr { [get_property $start is_port] && [get_property $start direction] eq "input" }]
    set margin [expr { $from_port ? $port_hold_margin : $hold_margin }]
    if { $slack >= $margin } {
      continue
    }
    set need [expr { $margin - $slack }]
    dict set end_margin [get_full_name $end] $margin
    set points [get_property $path_end points]
    if { $from_port && [llength $points] > 2 } {
      set port [get_full_name $start]
      set load [get_property [lindex $points 1] pin]
      set net [[sta::sta_to_db_pin $load] getNet]
      if { $net ne "NULL" && ![dict exists $clock_nets [$net getName]] && ![$net isDoNotTouch] } {
        dict set port_loads $port [get_full_name $load] 1
        dict set port_need $port [expr { max($need, [dict exists $port_need $port] ? [dict get $port_need $port] : 0.0) }]
        dict set port_ends $port [get_full_name $end] $need
        continue
      }
    }
    dict set endpoints [get_full_name $end] $need
  }

  # Plan the cells before inserting any, since an insertion changes the timing
  set plans {}
  set port_fallbacks 0
  dict for {port loads} $port_loads {
    set need [dict get $port_need $port]
    lassign [hold_cell $need] cell delay
    set pins [lmap name [dict keys $loads] { get_pins $name }]
    set setup [worst_setup_through $pins]
    if { $setup < $setup_keep + 2 * $delay } {
      # Fall back to a cell at each failing end point's data pin
      dict for {end end_need} [dict get $port_ends $port] {
        if { ![dict exists $endpoints $end] || [dict get $endpoints $end] < $end_need } {
          dict set endpoints $end $end_need
        }
      }
      puts [format "Hold at port %s: %.1f ps needed, setup slack %.1f ps on its net, %d end points each get a cell" \
        $port $need $setup [dict size [dict get $port_ends $port]]]
      incr port_fallbacks
      continue
    }
    dict unset hold_left $port
    lappend plans [list $cell [dict keys $loads] port]
  }
  dict for {name need} $endpoints {
    set pin [get_pins $name]
    set net [[sta::sta_to_db_pin $pin] getNet]
    if { $net eq "NULL" || [dict exists $clock_nets [$net getName]] || [$net isDoNotTouch] } {
      dict set hold_left $name [format "%.1f ps needed, clock or held net" $need]
      continue
    }
    lassign [hold_cell $need] cell delay
    set setup [worst_setup_through [list $pin]]
    set failing [expr { $need > [dict get $end_margin $name] }]
    if { $setup < $setup_keep + 2 * $delay && !($failing && $setup - 2 * $delay >= $setup_floor) } {
      dict set hold_left $name [format "%.1f ps needed, setup slack %.1f ps" $need $setup]
      continue
    }
    if { $setup < $setup_keep + 2 * $delay } {
      incr hold_first
    }
    dict unset hold_left $name
    lappend plans [list $cell [list $name] pin]
  }

  # Insert the delay cells
  foreach plan $plans {
    lassign $plan cell names kind
    set pins [lmap name $names { get_pins $name }]
    if { [catch { insert_buffer -buffer_cell $cell -load_pins $pins -location [pin_location [lindex $pins 0]] \
                    -buffer_name hold_${prefix}_$delay_cells -net_name hold_${prefix}_net_$delay_cells } message] } {
      dict set hold_left [lindex $names 0] "no delay cell ($message)"
      continue
    }
    incr delay_cells
    if { $kind eq "port" } {
      incr port_cells
    }
  }
  puts "Hold round $round: [dict size $port_loads] ports ($port_fallbacks of them by end point) and\
    [dict size $endpoints] end points under $hold_margin ps, [llength $plans] delay cells"
  if { [llength $plans] == 0 } {
    break
  }
  refresh_parasitics
}
dict for {name reason} $hold_left {
  puts "Hold left at $name: $reason"
}
set hold_under 0
foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 20000 -endpoint_path_count 1] {
  if { ![get_property [get_property $path_end endpoint] is_port] } {
    incr hold_under
  }
}
puts "Hold end points under $hold_margin ps: $hold_under; delay cells $delay_cells, $port_cells of them on port nets,\
  $hold_first ahead of setup"
report_corners "the hold delay cells"

# Mend the setup that the delay cells took
hold_fixed_cells 1
swap_to_slvt 3.0
hold_fixed_cells 0
refresh_parasitics
report_corners "the second flavor swaps"

# Mend the slew again after the setup repair and the delay cells
# Run top-14's second round left no net over the slew limit after its first
# slew repair, and sign-off's timing checks then found 55 pins over 320 ps at
# SS in the functional mode, worst the D pins of u_wb_arbiter's queue
# flip-flops at 409 ps behind one BUFx3 that drives them from 178 um away.
# The repair therefore runs once more after every other change of the round,
# with the bank pin repeaters and the split after it. The repair put a BUFx3
# in front of three u_bank1 pins in run top-14's third round, which left
# them at 37 to 45 ps on the routed wires.
repair_slew
free_banks 1
buffer_bank_pins ${prefix}_late 10 1
free_banks 0
refresh_parasitics
set slew_pins [slew_violators]
lassign [split_slew_nets $slew_pins] over split
puts "Slew: [llength $slew_pins] pins on $over nets over the limit after the second slew repair, $split split by a buffer"
refresh_parasitics
puts "Slew: [llength [slew_violators]] pins over the limit at the end of the slew repair"
report_corners "the second slew repair"
report_checks -path_delay min -group_path_count 5 > $reports/${prefix}_hold_planned.rpt
report_checks -path_delay max -group_path_count 5 > $reports/${prefix}_setup_planned.rpt
set figures_planned [corner_figures]

# Check that the held cells kept their masters
foreach inst $fixed {
  if { [dict get $masters_before [$inst getName]] ne [[$inst getMaster] getName] } {
    error "held cell [$inst getName] changed to [[$inst getMaster] getName]"
  }
}

# Legalize only the new and changed cells
# Every cell that kept its footprint and place is locked, so that only the
# ECO's cells move. A new cell keeps one site clear on each side, so that it
# does not take the only access point of a routed neighbour's pin.
set locked {}
set changed {}
set added 0
set resized 0
set swapped 0
set swapped_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] } {
    incr added
    lappend changed $name
  } elseif { [dict get $before $name] ne [footprint $inst] } {
    incr resized
    lappend changed $name
  } elseif { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  if { [dict exists $before $name] && [dict get $before $name] eq [footprint $inst]
       && [dict get $masters_before $name] ne [[$inst getMaster] getName] } {
    incr swapped
    lappend swapped_cells $inst
  }
}
if { [llength $changed] } {
  set_placement_padding -instances [get_cells $changed] -left 1 -right 1
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "ECO cells: $added added, $resized resized, $swapped changed flavor only"

# Nets to route again
# Every net whose pins changed, and the signal nets that the first route
# left with a marker, so that the router meets those places afresh. Clock
# nets keep their wires, and the router repairs their markers in place.
set reroute [dict create]
foreach net [changed_nets] {
  if { [dict exists $clock_nets [$net getName]] && ![dict exists $clock_changed_set [$net getName]] } {
    error "clock net [$net getName] changed its pins"
  }
  dict set reroute [$net getName] $net
}
set changed_count [dict size $reroute]

# Route again the nets of cells that changed flavor only
# Their pins stay, but the incremental global route drops the wires of
# every net on a swapped cell (632 nets beside 198 swaps in a trial), so
# they are counted and routed with the rest.
set swapped_nets 0
foreach inst $swapped_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $reroute [$net getName]] } {
      dict set reroute [$net getName] $net
      incr swapped_nets
    }
  }
}
set marker_nets 0
set marker_clock_nets 0
set marker_missing 0
if { [file exists $marker_report] } {
  set channel [open $marker_report]
  foreach name [lsort -unique [regexp -all -inline {net:\S+} [read $channel]]] {
    set name [string range $name 4 end]
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if { $net eq "NULL" } {
      # The fill step renamed nets that shared a name with a cell
      set net [$block findNet ${name}_net]
    }
    if { $net eq "NULL" } {
      incr marker_missing
      continue
    }
    if { [$net getSigType] in {POWER GROUND} || [dict exists $reroute [$net getName]] } {
      continue
    }
    if { [dict exists $clock_nets [$net getName]] } {
      incr marker_clock_nets
      continue
    }
    dict set reroute [$net getName] $net
    incr marker_nets
  }
  close $channel
} else {
  puts "No marker report $marker_report from the route before"
}
if { $marker_missing } {
  error "$marker_missing nets of $marker_report not found in the database"
}

foreach net [dict values $reroute] {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
set reroute_count [dict size $reroute]
puts "Nets routed again: $reroute_count ($changed_count changed, $swapped_nets on cells that changed flavor only,\
  $marker_nets with a marker of the first route),\
  $marker_clock_nets clock nets with a marker kept"

# Route the changed nets over the rest of the routed top
global_route -end_incremental -allow_congestion -resistance_aware -verbose \
  -congestion_report_file $reports/${prefix}_congestion.rpt

# Check that the route step keeps the other nets' wires
# A command that marks every net as changed while the incremental global
# route is open makes it drop every wire at its end (pin_access did so on
# run top-14, and the route then took all 86,561 nets again). A few more
# nets than those changed lose their wires too (181 beside 1,846 changed in
# run top-14's second round, for a cause not yet found), and the router
# takes them from their guides.
set unwired_after [unwired_nets]
set unwired_extra [expr { $unwired_after - $unwired_before - $reroute_count }]
if { $unwired_extra > $reroute_count } {
  error "$unwired_after signal nets without a wire after the incremental global route,\
    against $unwired_before before the ECO and $reroute_count routed again"
}
puts "Signal nets without a wire after the incremental global route: $unwired_after\
  ($unwired_before before the ECO, $reroute_count routed again, [expr { max(0, $unwired_extra) }] more)"

if { $plan_only } {
  report_figures $reports/${prefix}_summary_planned.rpt [list before $figures_before planned $figures_planned]
  puts "TOP_ECO_PLAN_ONLY is set: stopped after the incremental global route, no database written"
} else {
  # Write the placed and globally routed ECO for the detailed route step
  # The route step can stop on a pin without access (DRT-1231), and make
  # then runs only that step again.
  set channel [open $build_dir/${target}_placed.tcl w]
  puts $channel "# Written by flow/top_eco.tcl for flow/top_eco_route.tcl"
  foreach name {figures_before figures_planned slvt_before added resized swapped hold_under reroute_count} {
    puts $channel [list set $name [set $name]]
  }
  puts $channel [list set clock_net_names [dict keys $clock_nets]]
  close $channel
  save_stage ${target}_placed
}
