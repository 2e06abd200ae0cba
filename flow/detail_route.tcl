# Detailed route and antenna check

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
load_stage_corners global_route
read_constraints_after_tree
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

detailed_route -output_drc $build_dir/detail_route.drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1

# The kit's technology LEF states no antenna rules and has no diode cell,
# so the check is kept to catch a view that brings some
set antennas [check_antennas -report_file $build_dir/detail_route.antenna.rpt]
if {$antennas > 0} {
  fail "$antennas nets break the antenna rules"
}

save_stage detail_route
