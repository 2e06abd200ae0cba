# Partition views for the top, from the routed database: the abstract, or
# the timing view of one corner. Each corner is written in a session of its
# own, because with several corners loaded every view would get the slow
# clock to output.

source [file join [file dirname [info script]] common.tcl]

set view $::env(VIEW)
if {$view eq "abstract"} {
  load_stage final
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
  exit
}

set corner [dict get {slow SS typical TT fast FF} $view]
load_stage final $corner

# The constraints without their driving cells, which a view would else
# count into every arc, and with the port budgets on the built tree
set ::env(LPM_VIEWS) 1
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
extract_routed
write_timing_model -library_name ${level}_$view $build_dir/${level}_$view.lib
