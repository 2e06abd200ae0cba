# Routed start of the spare stage: the hold-repaired database with fill,
# and its DEF, in a folder of their own, which the spare plan and stage
# read as the release before

source [file join [file dirname [info script]] common.tcl]
load_stage $spares_start
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
file mkdir $build_dir/routed
write_db $build_dir/routed/final.odb
write_def $build_dir/routed/final.def
