# Timing repair behind the tree: setup at the slow corner, hold at the fast
# one, LVT first and SLVT only where LVT can't close a path

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
if {[info exists tree_stage]} {
  load_stage_corners $tree_stage
} else {
  load_stage_corners cts
}
read_constraints_after_tree
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement

# The fractional drives crowd the pins, as in synthesis, and repair makes
# no flops or clock gates
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

keep_port_buffers
repair_design

# Setup, LVT first
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -setup -skip_remap -setup_margin $setup_margin
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
if {[sta::worst_slack_cmd max] < $setup_margin * 1e-12} {
  repair_timing -setup -skip_remap -setup_margin $setup_margin
}

# Hold, with LVT buffers and the level's delay cells
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
if {[llength $hold_delay_cells] > 0} {
  unset_dont_use $hold_delay_cells
}
repair_timing -hold -hold_margin $hold_margin {*}[hold_options]
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]

detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies

set share [slvt_share]
puts [format "cells: %.1f%% SLVT" [expr {$share * 100}]]
if {$share > 0.25} {
  fail "SLVT cells make up [format %.1f [expr {$share * 100}]]% of the logic, over the 25% cap"
}

report_corner_timing post_cts -placement
report_clock_skew > $build_dir/post_cts.skew.rpt
report_design_area
save_stage post_cts
