# Sabzevar-LPM top level, functional mode (times in ps, loads in fF)

# Clocks
create_clock -name clk -period 943 [get_ports clk]

# axi_clk is clk divided by 2 in the chip's clock generator and enters on
# its own port, rising with every other rising edge of clk.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_ports axi_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The two clock ports come from the clock generator by separate routes, and
# the integration notes allow them 30 ps of skew either way. Every path
# between the two clocks carries it on top of the ordinary margin.
set port_skew 30
set_clock_uncertainty -setup [expr {30 + $port_skew}] -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup [expr {30 + $port_skew}] -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold [expr {8 + $port_skew}] -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold [expr {8 + $port_skew}] -from [get_clocks axi_clk] -to [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their delays and their setup
# and hold times take twice the margin.
foreach macro {fakeram_256x128 fakeram7_256x34} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -early 1.10 -cell_check [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_check [get_lib_cells */$macro]
}

# Test mode off
# The chip's test controller holds scan_en and scan_mode low outside scan
# test, which selects the functional data path and the reset synchronizers.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 8 [all_outputs]

# Port budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# A flat session also sees the partitions' registers, whose mean is not the
# top's. The project's flat timing check names the top's register nearest
# the top's own mean in flat_port_reference (a pin), so that the budgets count from
# the same clock arrival as in sign-off.
if {[info exists ::flat_port_reference]} {
  set core_outside [list -clock clk -reference_pin [dict get $::flat_port_reference clk]]
  set axi_outside [list -clock axi_clk -reference_pin [dict get $::flat_port_reference axi_clk]]
}

# Keys, west edge
set key_inputs [get_ports {key*_valid key*_addr* key*_tag*}]
set_input_delay {*}$core_outside -max 380 $key_inputs
set_input_delay {*}$core_outside -min 0 $key_inputs
set_output_delay {*}$core_outside -max 380 [get_ports key*_ready]
set_output_delay {*}$core_outside -min 0 [get_ports key*_ready]

# Results, east edge
set_input_delay {*}$core_outside -max 425 [get_ports res*_ready]
set_input_delay {*}$core_outside -min 0 [get_ports res*_ready]
set result_outputs [get_ports {res*_valid res*_nexthop* res*_hit res*_tag*}]
set_output_delay {*}$core_outside -max 425 $result_outputs
set_output_delay {*}$core_outside -min 0 $result_outputs

# AXI4-Lite, north edge
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_input_delay {*}$axi_outside -max 940 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 940 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# Resets
# rst_n and axi_rst_n are asynchronous and feed only the first flop of their
# own two-flop synchronizer. The bound keeps the wire to that flop within
# one core cycle.
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
# An asynchronous input has no hold requirement.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]

# Scan chains
# In functional mode the scan pins are plain register pins that nothing
# drives or samples, so a nominal budget keeps them timed. Chains 0 to 10
# are clocked by clk and chain 11 by axi_clk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$core_outside -max 100 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 100 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$axi_outside -max 100 [get_ports {scan_in[11]}]
set_input_delay {*}$axi_outside -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$axi_outside -max 100 [get_ports {scan_out[11]}]
set_output_delay {*}$axi_outside -min 0 [get_ports {scan_out[11]}]
