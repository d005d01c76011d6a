# Bank routing

source flow/common.tcl
# The bank's thread count from mk/pnr.mk (BANK_THREADS), over common.tcl's 4
if { [info exists ::env(BANK_THREADS)] && $::env(BANK_THREADS) ne "" } {
  set_thread_count $::env(BANK_THREADS)
}
set ::clock_tree_built 1
load_stage_wired 4_cts
set_propagated_clock [all_clocks]
set_repair_cells
file mkdir $build_dir/reports

# Sum the overflow of a congestion report
# A few overflows may stand after the first pass, which the repair's
# incremental route clears at this density. More than 100 means a floorplan
# or placement fault, and the run stops. Detailed routing starts only from a
# global route without overflow.
proc check_overflow { report {limit 100} } {
  set overflow 0
  if { [file exists $report] } {
    set file [open $report]
    foreach {match count} [regexp -all -inline {overflow:(\d+)} [read $file]] {
      incr overflow $count
    }
    close $file
  }
  puts "Global route overflow: $overflow"
  if { $overflow > $limit } {
    error "global route overflow $overflow, see $report"
  }
}

# Take the clock tree's non-default rules off
# With the tree's double-spaced rule, global routing stopped on a leaf clock
# net with GRT-0183 (heap underflow). Clock nets are routed with the normal
# rule on M4 and M5.
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
  }
}

# Global route
# M2 carries the cells' pins and the rails' vias, so it keeps half of its
# tracks in reserve.
set_routing_layers -signal ${min_layer}-${max_layer} -clock ${min_clock_layer}-${max_layer}
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-${max_layer} 0.25
file delete -force $build_dir/reports/congestion.rpt $build_dir/reports/congestion_repair.rpt
global_route -congestion_iterations 10 -allow_congestion \
  -congestion_report_file $build_dir/reports/congestion.rpt -verbose
check_overflow $build_dir/reports/congestion.rpt
estimate_parasitics -global_routing
report_stage "global route"

# Repair with the routed wires
# The delay cells that the clock tree step put on the port paths
# (port_hold_*) are marked do-not-touch: this session reads both corners,
# which sees port setup about 11 ps worse than sign-off, and would take them
# out again.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match port_hold_* [$inst getName]] && [$inst isDoNotTouch] } {
    incr kept
  }
}
puts "Port hold cells kept from the clock tree step: $kept"
# The hold delay cells (HB*) of the tree step are kept out of setup repair
# too. In the first try of run 08 its buffer removal took 127 of them off,
# most of them on the header and payload port paths, whose setup this session
# reads too short, and hold at FF alone fell from +6.8 to -28.1 ps. The setup
# pass therefore removes no buffers and leaves delay cells alone, and the
# cells are free again for the hold pass.
set delay_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match HB* [[$inst getMaster] getName]] && ![$inst isDoNotTouch] } {
    $inst setDoNotTouch 1
    lappend delay_cells $inst
  }
}
puts "Delay cells kept out of setup repair: [llength $delay_cells]"
global_route -start_incremental -allow_congestion
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -skip_buffer_removal
foreach inst $delay_cells {
  $inst setDoNotTouch 0
}
repair_timing -hold -hold_margin 10 -setup_margin 0 -max_buffer_percent 60
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $build_dir/reports/congestion_repair.rpt
check_overflow $build_dir/reports/congestion_repair.rpt 0
global_connect
check_placement -verbose
estimate_parasitics -global_routing
report_stage "repaired global route"

save_stage 5_1_global_route

# Stop short of detailed routing when timing is far off
# Detailed routing takes most of the run and changes setup little, so it is
# started only when the worst slack is within 5% of the period.
set worst [sta::worst_slack_cmd max]
set floor [expr { -0.05 * 941.18e-12 }]
if { $worst < $floor && ![info exists ::env(ROUTE_ANYWAY)] } {
  error [format "worst setup slack %.1f ps at global route, detailed routing not started" [expr { $worst * 1e12 }]]
}
