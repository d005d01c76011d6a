# Bank abstract views

source flow/common.tcl
# The bank's thread count from mk/pnr.mk (BANK_THREADS), over common.tcl's 4
if { [info exists ::env(BANK_THREADS)] && $::env(BANK_THREADS) ne "" } {
  set_thread_count $::env(BANK_THREADS)
}
set source 6_final
if { [info exists ::env(VIEW_SOURCE)] && $::env(VIEW_SOURCE) ne "" } {
  set source $::env(VIEW_SOURCE)
}
set corner [lindex $corners 0]
if { [llength $corners] != 1 } {
  error "write the views one corner a session, not $corners"
}

# Constraints without driving cells
# write_timing_model adds a driving cell's delay to every arc, so the model is
# written from a copy of the functional constraints without set_driving_cell.
proc views_sdc { } {
  set file [open constraints/$::design.func.sdc]
  set text [string map [list "\\\n" " "] [read $file]]
  close $file
  set kept {}
  foreach line [split $text \n] {
    if { ![regexp {^\s*set_driving_cell\M} $line] } {
      lappend kept $line
    }
  }
  set copy $::build_dir/views/$::design.views.sdc
  set file [open $copy w]
  puts $file [join $kept \n]
  close $file
  return $copy
}

file mkdir $build_dir/views
read_corners $corners
read_db $build_dir/$source.odb
set_platform_rc

if { $source eq "2_floorplan" } {
  # Floorplan abstract
  # Outline, pins and supply pins are final. The obstructions cover M1 to M5
  # over the whole core, and there is no timing view.
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef.new
  set file [open $build_dir/views/$design.lef.new]
  set text [read $file]
  close $file
  set file [open $build_dir/views/$design.lef w]
  puts $file "# Floorplan abstract of $design: outline and pins only, obstructions not final"
  puts -nonewline $file $text
  close $file
  file delete $build_dir/views/$design.lef.new
  puts "Wrote the floorplan abstract $build_dir/views/$design.lef"
} else {
  # Timing model of one corner
  set ::clock_tree_built 1
  set ::writing_views 1
  read_sdc [views_sdc]
  read_spef $build_dir/$source.spef
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ${design}_$corner $build_dir/views/${design}_$corner.lib
  puts "Wrote $build_dir/views/${design}_$corner.lib"

  # Abstract LEF, once
  if { $corner eq "ss" } {
    write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
    puts "Wrote $build_dir/views/$design.lef"
  }
}
