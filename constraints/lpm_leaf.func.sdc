# Sabzevar-LPM leaf partition, functional mode (times in ps, loads in fF)

# Clocks
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their delays and their setup
# and hold times take twice the margin.
foreach macro {fakeram_256x128} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -early 1.10 -cell_check [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_check [get_lib_cells */$macro]
}

# Test mode off
# The top holds scan_en low outside scan test, which selects the functional
# data path of every flop and lets the SRAM enables through.
set_case_analysis 0 [get_ports scan_en]

# Port drive and load
# The timing views are written with LPM_VIEWS set, without the drivers,
# because a view would otherwise count the driving cell into every arc.
if {![info exists ::env(LPM_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 8 [all_outputs]

# Port budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Lane requests from each lane's output register, one channel away
set request_inputs [get_ports {req_valid* req_kind* req_hit* req_index* req_tag*}]
set_input_delay {*}$outside -max 190 $request_inputs
set_input_delay {*}$outside -min 0 $request_inputs

# Stall to each lane's clock gates and to the top's ingress
set_output_delay {*}$outside -max 663 [get_ports stall*]
set_output_delay {*}$outside -min 0 [get_ports stall*]

# Update word from the broadcast register in the top's north strip
set update_inputs [get_ports {upd_table* upd_index* upd_data*}]
set_input_delay {*}$outside -max 360 $update_inputs
set_input_delay {*}$outside -min 0 $update_inputs
set_output_delay {*}$outside -max 663 [get_ports upd_done]
set_output_delay {*}$outside -min 0 [get_ports upd_done]

# Results to the egress in the top's east strip and credits back
set result_outputs [get_ports {rsp_valid* rsp_hit* rsp_nexthop* rsp_tag*}]
set_output_delay {*}$outside -max 763 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs
set_input_delay {*}$outside -max 120 [get_ports rsp_credit*]
set_input_delay {*}$outside -min 0 [get_ports rsp_credit*]

# Conflict flags to the top's counters
set_output_delay {*}$outside -max 663 [get_ports conflict*]
set_output_delay {*}$outside -min 0 [get_ports conflict*]

# Core reset from the top's reset synchronizer
set_input_delay {*}$outside -max 380 [get_ports rst]
set_input_delay {*}$outside -min 0 [get_ports rst]

# Scan chains
# In functional mode the scan pins are plain register pins that nothing
# drives or samples, so a nominal budget keeps them timed.
set_input_delay {*}$outside -max 100 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 100 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
