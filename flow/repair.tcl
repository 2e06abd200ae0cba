# Repair at placement: port buffers, slew, capacitance and fanout, then
# setup by sizing and buffering. No logic is rebuilt.

source [file join [file dirname [info script]] common.tcl]
load_stage scan_stitch
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# scan_en is under case analysis in the functional constraints, which
# repair_design would else leave with all of its loads
repair_design -case_ports

if {$repair_setup} {
  repair_timing -setup -skip_remap
}

report_stage_timing repair
save_stage repair
