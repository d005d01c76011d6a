# Bank fill, final database and stream

source flow/common.tcl
# The bank's thread count from mk/pnr.mk (BANK_THREADS), over common.tcl's 4
if { [info exists ::env(BANK_THREADS)] && $::env(BANK_THREADS) ne "" } {
  set_thread_count $::env(BANK_THREADS)
}
set ::clock_tree_built 1
load_stage 5_route
set_propagated_clock [all_clocks]

# Fill every row
# Only plain filler cells are used, because decap cells added after routing
# can break spacing to the wires above them. Each flavor has its own, so
# that every gap is filled with the implant of its neighbours.
set fillers {}
foreach flavor $vt_flavors {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers

# Connect the supplies of every cell
# global_connect skips don't-touch instances, so the port hold cells are
# released for the connection and held again after it.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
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

# Write the filled database
# The timing ECO stage reads it, and writes the final database, netlists,
# parasitics and GDS.
save_stage 6_1_fill

# Extract the filled bank
# The timing ECO reads these parasitics, because extraction in its own
# session would drop the router's patches from the wires it routes again.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_1_fill.spef
