# Fill, the final database of ECO 1 and its extracted timing, as release
# 1.0's final stage writes them

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
load_stage_corners eco1_shift
read_constraints_after_tree

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_macros
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $build_dir/final.check_setup.rpt
set file [open $build_dir/final.check_setup.rpt]
set findings [llength [lsearch -all -inline -not [split [string trim [read $file]] "\n"] ""]]
close $file
puts "constraints: $findings lines of findings in final.check_setup.rpt"

save_stage final
write_def $build_dir/final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*} $build_dir/final.v

set antennas [check_antennas -report_file $build_dir/final.antenna.rpt]
if {$antennas > 0} {
  fail "$antennas nets break the antenna rules"
}
detailed_route -check_only -output_drc $build_dir/final.drc.rpt
set file [open $build_dir/final.drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
puts "router check: $violations violations"

extract_routed
report_corner_timing final none
report_clock_skew > $build_dir/final.skew.rpt
report_design_area
set share [slvt_share]
puts [format "cells: %.1f%% SLVT" [expr {$share * 100}]]
