# Flow bank, functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 941.18 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The macros have a typical view only, so their delays and checks are derated
# by 10% instead of 5%.
set typical_macros [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $typical_macros
set_timing_derate -late -cell_delay 1.10 $typical_macros
set_timing_derate -early -cell_check 1.10 $typical_macros
set_timing_derate -late -cell_check 1.10 $typical_macros

# Drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# The views session sets writing_views, because write_timing_model would add
# the clock driver's delay to every arc of the bank.
if { ![info exists ::writing_views] } {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
}

# Hold the scan controls low, since this mode times functional capture only.
# The flow sets flow_scan_free and leaves them free, so that repair also sees
# the shift paths.
if { ![info exists ::flow_scan_free] } {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# Scan data reaches only the SI pins, which capture nothing while scan_en is
# low. With scan_en and test_mode low and the logic optimized by Yosys, no
# cell of the final netlist reads scan_in (make check-scan-false), so its
# paths are false in this mode.
# The flow times them for hold, and the views keep their arcs for the top's
# shift mode.
if { ![info exists ::flow_scan_free] && ![info exists ::writing_views] } {
  set_false_path -from [get_ports {scan_in[*]}]
}

# Boundary budgets
# Both levels register every boundary signal, which leaves 913 ps of each
# cycle after the setup uncertainty for one path across the boundary. The
# bank keeps 273 ps of it each way: an input buffer, a short wire and the port
# register's setup, or clock-to-output and an output buffer, and the buffer
# tree of rst_n, which reaches every register. The top gets the other 640 ps
# (68% of the cycle) for its own clock-to-output, up to 580 um of repeated
# wire along the row of banks and the OR of the return bus. Hold is counted
# from a zero delay outside.
set outside [at_mean_arrival clk]
set data_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 640 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 640 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
