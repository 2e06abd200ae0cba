# Detailed placement and the placed design's checks

source [file join [file dirname [info script]] common.tcl]
load_stage repair
read_constraints

detailed_placement
optimize_mirroring
check_placement -verbose

check_macros
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_constrained

report_stage_timing detail_place
report_design_area
save_stage detail_place

# Netlist for the equivalence check, without the taps, which have no logic
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $build_dir/detail_place.v
write_def $build_dir/detail_place.def
