# Repair at placement: port buffers, slew, capacitance and fanout, then
# setup by sizing and buffering. No logic is rebuilt.

source [file join [file dirname [info script]] common.tcl]
load_stage scan_stitch
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# scan_en is under case analysis in the functional constraints, so
# buffer_ports passes it over and repair_design would leave it with all of
# its loads. insert_buffer needs both names given.
insert_buffer -net scan_en -buffer_cell BUFx2_ASAP7_75t_L -buffer_name scan_en_port -net_name scan_en_port
repair_design -case_ports

if {$repair_setup} {
  repair_timing -setup -skip_remap
}

report_stage_timing repair
save_stage repair
