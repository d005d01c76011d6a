# Top timing ECO route

source flow/common.tcl
set_thread_count $::env(TOP_THREADS)
set design kagu_rxe
set build_dir build/$design
set views $::env(BANK_VIEWS)
set reports $build_dir/reports

set eco_round 1
if { [info exists ::env(TOP_ECO_ROUND)] && $::env(TOP_ECO_ROUND) ne "" } {
  set eco_round $::env(TOP_ECO_ROUND)
}
if { $eco_round == 1 } {
  set target 6_2_eco
  set prefix eco
} elseif { $eco_round in {2 3} } {
  set target 6_[expr { $eco_round + 1 }]_eco
  set prefix eco$eco_round
} else {
  error "TOP_ECO_ROUND must be 1, 2 or 3, not '$eco_round'"
}
foreach file [list $build_dir/${target}_placed.odb $build_dir/${target}_placed.tcl] {
  if { ![file exists $file] } {
    error "no $file: run the placement of round $eco_round of the timing ECO first"
  }
}

# Read the placed ECO with the bank's timing views
set ::clock_tree_built 1
read_corners $corners
foreach corner $corners {
  read_bank_view $views $corner
}
read_db $build_dir/${target}_placed.odb
set_platform_rc
source flow/eco_common.tcl
source flow/top_eco_common.tcl
source $build_dir/${target}_placed.tcl
set block [ord::get_db_block]
set clock_nets [dict create]
foreach name $clock_net_names {
  dict set clock_nets $name 1
}

# Route afresh the nets around pins that stopped an earlier try
# The make step writes each pin of a DRT-1231 stop to this file and runs
# the route again.
set access_nets 0
foreach net [nets_near_stopped_pins $build_dir/${prefix}_access_pins.txt] {
  if { [dict exists $clock_nets [$net getName]] } {
    continue
  }
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr access_nets
  }
}
incr reroute_count $access_nets
puts "Nets routed again around stopped pins: $access_nets"
puts "Signal nets without a wire: [unwired_nets]"

# Route in detail over the rest of the top
# On run top-13, starting the route again in the same session after a stop
# on a pin without access left 11,134 markers that 60 more iterations did
# not reduce, so a stop ends the step.
detailed_route -output_drc $reports/${prefix}_drc.rpt -droute_end_iter 64 -verbose 1
set markers 0
if { [file exists $reports/${prefix}_drc.rpt] } {
  set channel [open $reports/${prefix}_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
puts "Markers left by the ECO route: $markers"
check_routed
check_antennas -report_file $reports/${prefix}_antennas.rpt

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
# patches. The constraints come after the parasitics, because the port
# budgets count from the mean clock arrival at the time the SDC is read.
save_stage $target
read_extracted $build_dir/$target.spef
read_constraints
set_propagated_clock [all_clocks]
report_corners "the ECO route"
report_check_types -max_slew -max_capacitance -violators > $reports/${prefix}_electrical_routed.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 > $reports/${prefix}_hold_routed.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 > $reports/${prefix}_setup_routed.rpt
report_figures $reports/${prefix}_summary.rpt [list before $figures_before planned $figures_planned routed [corner_figures]]
