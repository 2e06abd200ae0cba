# Global route, with repair on its wires

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
load_stage_corners post_cts
read_constraints_after_tree
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

# Lower layers give up a share of their tracks to pin access
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/global_route.congestion.rpt -verbose

# Repair on the routes, LVT first as behind the tree
estimate_parasitics -global_routing
report_corner_timing global_route_before_repair none
global_route -start_incremental
repair_design
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -setup -skip_remap -setup_margin $setup_margin
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
if {[sta::worst_slack_cmd max] < $setup_margin * 1e-12} {
  repair_timing -setup -skip_remap -setup_margin $setup_margin
}
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
if {[llength $hold_delay_cells] > 0} {
  unset_dont_use $hold_delay_cells
}
repair_timing -hold -hold_margin $hold_margin {*}[hold_options]
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/global_route.congestion.rpt

check_placement -verbose
set share [slvt_share]
puts [format "cells: %.1f%% SLVT" [expr {$share * 100}]]
if {$share > 0.25} {
  fail "SLVT cells make up [format %.1f [expr {$share * 100}]]% of the logic, over the 25% cap"
}
report_corner_timing global_route -global_routing
save_stage global_route
