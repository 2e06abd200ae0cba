# Sabzevar-LPM top level, scan shift mode (times in ps, loads in fF)

# Clocks
# The tester drives both clock ports at 100 MHz in shift, in phase.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The 30 ps allowed between the two clock ports applies in scan test too.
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

# Shift
# The tester holds scan_en and scan_mode high for the whole shift, which
# selects the scan inputs of every flop and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 8 [all_outputs]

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

# Scan chains
# Chains 0 to 10 are clocked by clk and chain 11 by axi_clk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$core_outside -max 4000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 4000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$axi_outside -max 4000 [get_ports {scan_in[11]}]
set_input_delay {*}$axi_outside -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$axi_outside -max 4000 [get_ports {scan_out[11]}]
set_output_delay {*}$axi_outside -min 0 [get_ports {scan_out[11]}]

# Resets
# With scan_mode high each reset port drives its domain directly, and the
# tester drives it on its clock like a scan input.
set_input_delay {*}$core_outside -max 4000 [get_ports rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]
set_input_delay {*}$axi_outside -max 4000 [get_ports axi_rst_n]
set_input_delay {*}$axi_outside -min 0 [get_ports axi_rst_n]

# Functional ports keep their functional budgets.
set key_inputs [get_ports {key*_valid key*_addr* key*_tag*}]
set_input_delay {*}$core_outside -max 380 $key_inputs
set_input_delay {*}$core_outside -min 0 $key_inputs
set_output_delay {*}$core_outside -max 380 [get_ports key*_ready]
set_output_delay {*}$core_outside -min 0 [get_ports key*_ready]

set_input_delay {*}$core_outside -max 425 [get_ports res*_ready]
set_input_delay {*}$core_outside -min 0 [get_ports res*_ready]
set result_outputs [get_ports {res*_valid res*_nexthop* res*_hit res*_tag*}]
set_output_delay {*}$core_outside -max 425 $result_outputs
set_output_delay {*}$core_outside -min 0 $result_outputs

set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_input_delay {*}$axi_outside -max 940 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 940 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs
