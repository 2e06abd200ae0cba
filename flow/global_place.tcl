# Global placement, timing driven, with the checks that hold the stage

source [file join [file dirname [info script]] common.tcl]
load_stage scan_swap
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# The scan inputs of the flops stay open until the chains are stitched
check_constrained {*/SI}
check_macros
check_supplies

global_placement -timing_driven -density $placement_density

report_stage_timing global_place
save_stage global_place
