# Kagu-RXE top level, functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 941.18 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The completion queue RAMs have a typical view only, so their delays and
# checks are derated by 10% instead of 5%.
set typical_macros [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_delay 0.90 $typical_macros
set_timing_derate -late -cell_delay 1.10 $typical_macros
set_timing_derate -early -cell_check 1.10 $typical_macros
set_timing_derate -late -cell_check 1.10 $typical_macros

# Drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# The views session sets writing_views, because write_timing_model would add
# the clock drivers' delay to every arc.
if { ![info exists ::writing_views] } {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
}

# Hold the scan controls low, since this mode times functional capture only.
# The flow sets flow_scan_free and leaves scan_en free, so that repair also
# sees the shift paths.
if { ![info exists ::flow_scan_free] } {
  set_case_analysis 0 [get_ports scan_en]
}

# Hold test_mode low in the flow too. Its reset bypass would otherwise show
# rst_n into every register as a setup failure at the core clock, while the
# shift mode holds it high and the raw resets have no hold check here.
set_case_analysis 0 [get_ports test_mode]

# Receive port, west edge
set core [at_mean_arrival clk]
set receive_inputs [get_ports {rx_tvalid rx_tdata rx_tkeep rx_tlast rx_tuser}]
set_input_delay {*}$core -max 376 $receive_inputs
set_input_delay {*}$core -min 0 $receive_inputs
set_output_delay {*}$core -max 376 [get_ports rx_tready]
set_output_delay {*}$core -min 0 [get_ports rx_tready]

# AXI write port, east edge
set axi_inputs [get_ports {axi_awready axi_wready axi_bresp axi_bvalid}]
set axi_outputs [get_ports {axi_awaddr axi_awlen axi_awvalid axi_wdata axi_wstrb axi_wlast axi_wvalid axi_bready}]
set_input_delay {*}$core -max 518 $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set_output_delay {*}$core -max 518 $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# Ack channel, north edge
set ack_outputs [get_ports {ack_data ack_valid}]
set_input_delay {*}$core -max 423 [get_ports ack_ready]
set_input_delay {*}$core -min 0 [get_ports ack_ready]
set_output_delay {*}$core -max 423 $ack_outputs
set_output_delay {*}$core -min 0 $ack_outputs

# Register ring, south edge
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data}]
set ring_outputs [get_ports {ring_out_valid ring_out_data}]
set_input_delay {*}$ring -max 2000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 2000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Scan chains, eight on the core clock and one on the ring clock
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 376 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 376 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 376 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max 376 [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max 376 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[8]}]

# Scan data reaches only the SI pins, which capture nothing while scan_en is
# low. The core chains' inputs drive the banks' scan_in pins, whose views
# time them at the core clock whatever scan_en is. With scan_en and
# test_mode low and the logic optimized by Yosys, no cell of the bank's
# final netlist reads its scan_in port, and at the top only the banks'
# scan_in pins read the core scan inputs, with every bank's scan_en and
# test_mode tied low (make check-scan-false), so these paths are false in
# this mode. The flow times them for hold, the views keep their arcs for the
# chip's shift mode, and the shift mode times them at the shift clock.
if { ![info exists ::flow_scan_free] && ![info exists ::writing_views] } {
  set_false_path -from $core_scan_in
}

# Resets
# Both resets are asynchronous and enter reset synchronizers, so their paths
# are bounded to one core period and their hold checks are cut.
set raw_resets [get_ports {rst_n ring_rst_n}]
set_max_delay -ignore_clock_latency 941.18 -from $raw_resets
if { ![info exists ::flow_reset_hold] } {
  set_false_path -hold -from $raw_resets
}

# Ring and core crossings
# Every crossing enters a two-stage synchronizer or carries data held stable
# by a handshake. Bounding it to one core period keeps the data ahead of the
# synchronized request, and hold between the unrelated clocks is cut.
set_max_delay -ignore_clock_latency 941.18 -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 941.18 -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
