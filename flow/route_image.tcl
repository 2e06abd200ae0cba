# Picture of a routed level for the documents

set level $::env(LEVEL)
set build_root $::env(BUILD_ROOT)
set build_dir $::env(BUILD_DIR)
set suffix [expr {[info exists ::env(NORTH)] && $::env(NORTH) eq "1" ? "-north" : ""}]
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/fakeram_256x128.lef
read_lef $lef_dir/fakeram7_256x34.lef
if {$level eq "sabzevar_lpm"} {
  foreach partition {lpm_lane lpm_leaf} {
    read_lef $build_root/$partition$suffix/$partition.lef
  }
}
read_def $build_dir/final.def

# Signal and clock wires over the cells; the supply grid and the fillers
# would hide them
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} $::env(IMAGE)
exit
