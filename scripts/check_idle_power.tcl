# Standard-cell power session

set activity $::env(CHECK_ACTIVITY)
puts "Power of kagu_rxe at the typical corner from $activity"

# Read the typical cells
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
foreach macro {fakeregfile_128x64 fakeram7_64x256 fakeram_256x64} {
  read_liberty $lib_dir/$macro.lib
}

# Link the top with the bank's netlist
read_verilog $::env(CHECK_BANK_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design kagu_rxe
set banks [lmap bank [get_cells -filter "ref_name == rxe_bank" *] { get_full_name $bank }]
if { [llength $banks] != 4 } {
  error "expected 4 instances of rxe_bank in the top, found [llength $banks]"
}
foreach bank $banks {
  set count [llength [get_cells $bank/*]]
  if { $count < 1000 } {
    error "$bank holds $count cells, so the bank's netlist was not linked under it"
  }
}
puts "RESULT banks [join $banks]"

# Read the top's parasitics, then the bank's once for every copy
# The top's file comes first, because read_spef at the top replaces a net's
# network, while a file read with -path joins the bank's side of each port net
# to the network that the top's file made.
if { $::env(CHECK_TOP_SPEF) ne "" } {
  read_spef $::env(CHECK_TOP_SPEF)
} else {
  puts "No parasitics for the top, so only pin loads count there"
}
if { $::env(CHECK_BANK_SPEF) ne "" } {
  foreach bank $banks {
    read_spef -path $bank $::env(CHECK_BANK_SPEF)
  }
} else {
  puts "No parasitics for the banks, so only pin loads count there"
}
report_parasitic_annotation -report_unannotated

# Read the functional constraints
set clock_tree_built $::env(CHECK_CLOCK_TREE)
read_sdc constraints/kagu_rxe.func.sdc
if { $clock_tree_built } {
  set_propagated_clock [all_clocks]
}

# Read the window's activity
read_vcd -scope $::env(CHECK_SCOPE) $activity
report_activity_annotation
report_power

# Sum by group and by level
# Standard cells are every group but Macro and Pad. The top's own cells are
# its leaf instances other than the banks and its RAMs.
report_power -format json -digits 6 > $::env(CHECK_POWER)
array set keys {}
set scene [sta::parse_scene keys]
set top_power 0.0
set top_cells 0
foreach inst [get_cells *] {
  if { [get_property $inst is_hierarchical] || [string match fake* [get_property $inst ref_name]] } {
    continue
  }
  set top_power [expr { $top_power + [lindex [sta::instance_power $inst $scene] 3] }]
  incr top_cells
}
puts "RESULT top_cells $top_cells"
puts "RESULT top_power_w $top_power"
puts "RESULT done 1"
