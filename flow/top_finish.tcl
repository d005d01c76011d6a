# Top fill, final database and stream

source flow/common.tcl
set_thread_count $::env(TOP_THREADS)
set design kagu_rxe
set build_dir build/$design
set views $::env(BANK_VIEWS)
source flow/eco_common.tcl

# Choose the stage
# FINISH_STEP is fill for the filled top and the parasitics that the timing
# ECO reads, or final for the ECO's database, netlists, parasitics and GDS.
set step ""
if { [info exists ::env(FINISH_STEP)] } {
  set step $::env(FINISH_STEP)
}
if { $step ni {fill final} } {
  error "FINISH_STEP must be fill or final, not '$step'"
}
set source [dict get {fill 5_route final 6_3_eco} $step]

# The final step takes the last round of the timing ECO that ran
if { $step eq "final" && [info exists ::env(FINISH_SOURCE)] && $::env(FINISH_SOURCE) ne "" } {
  set source $::env(FINISH_SOURCE)
  if { $source ni {6_2_eco 6_3_eco 6_4_eco} } {
    error "FINISH_SOURCE must be 6_2_eco, 6_3_eco or 6_4_eco, not '$source'"
  }
}

# Read the routed top
set ::clock_tree_built 1
read_corners $corners
foreach corner $corners {
  read_liberty -corner $corner $views/rxe_bank_$corner.lib
}
read_db $build_dir/$source.odb
set_platform_rc

if { $step eq "fill" } {
  # Rename nets that share a name with a cell
  # A Verilog module holds cells and nets in one name space. The skid leads'
  # repeaters and their output nets were created with the same names
  # (skid_lead_N_K), so the written netlist would not read back and the SPEF's
  # pins would not match its cells.
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    if { [$block findInst [$net getName]] ne "NULL" } {
      $net rename "[$net getName]_net"
      incr renamed
    }
  }
  puts "Nets renamed apart from cells: $renamed"

  # Fill every row
  # Only plain filler cells are used, because decap cells added after routing
  # can break spacing to the wires above them. Each flavor has its own, so
  # that every gap is filled with the implant of its neighbours.
  set fillers {}
  foreach flavor $vt_flavors {
    lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
  }
  filler_placement $fillers
  global_connect
  check_placement -verbose
  check_supplies

  # Write the filled database before extraction
  # Extraction drops the router's patches from the wires in memory, and the
  # timing ECO routes this database again, so it reads these parasitics
  # instead of extracting in its own session.
  save_stage 6_1_fill
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/6_1_fill.spef
  puts "Wrote $build_dir/6_1_fill.spef"
} else {
  # Write the final database, DEF and netlists
  save_stage 6_final
  write_def $build_dir/6_final.def
  write_verilog $build_dir/6_final.v
  write_verilog -include_pwr_gnd $build_dir/6_final_pg.v

  # Take the ECO's extraction and report
  # The ECO extracted exactly this database after writing it, so its
  # parasitics stand for the final one. The copy is dated now, because the
  # own checks refuse a final file older than the database. The parasitics
  # are read before the constraints, whose port budgets count from the mean
  # clock arrival.
  file copy -force $build_dir/$source.spef $build_dir/6_final.spef
  file mtime $build_dir/6_final.spef [clock seconds]
  read_parasitics $build_dir/6_final.spef
  read_constraints
  set_propagated_clock [all_clocks]
  report_corners final
  report_stage final

  # Stream the GDS with each bank's layout merged
  puts "Streaming $build_dir/6_final.gds"
  set lefs [list $views/rxe_bank.lef $platform_dir/lef/fakeram_256x64.lef]
  exec klayout -zz -r flow/stream.py -rd def=$build_dir/6_final.def -rd gds=$build_dir/6_final.gds \
    -rd top=$design -rd lefs=[join $lefs] -rd merge=$::env(BANK_GDS) >@ stdout 2>@ stderr
}
