# Floorplan: outline from the netlist's area, macros, pins and keep-outs

source [file join [file dirname [info script]] common.tcl]

read_views
read_libraries
read_verilog $::env(NETLIST)
link_design $level

# Repairs against coupling noise
# The layout tool buffers nets into and over the partitions against coupling
# from switching neighbours, which no sign-off limit asks for. A release may
# turn that off, and the setting is kept in the database for every stage.
if {[info exists noise_repair] && !$noise_repair} {
  source $::env(LAYOUT_HOOKS)
  if {[info procs layout_noise_repair] eq ""} {
    fail "the layout tool's noise repair can't be set"
  }
  layout_noise_repair off
}

# Netlist area
# Plain flops are counted at the area of the scan flop that replaces them,
# so that the outline holds the netlist that placement starts from.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    incr flop_count
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "netlist: %d instances, %d flops, cells %.1f um2, macros %.1f um2" \
  [llength [[block] getInsts]] $flop_count $cell_area $macro_area]

# Outline
source $flow_dir/floorplan_$floorplan_kind.tcl
if {[info exists floorplan_from]} {
  set outline [release_outline $floorplan_from]
} else {
  set outline [level_outline $cell_area $macro_area]
}
set die [lmap value [dict get $outline die] {format %.3f $value}]
set core [lmap value [dict get $outline core] {format %.3f $value}]
initialize_floorplan -die_area $die -core_area $core -site $site
source $platform_dir/openRoad/make_tracks.tcl

set core_area [expr {([lindex $core 2] - [lindex $core 0]) * ([lindex $core 3] - [lindex $core 1])}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "outline: die %s, core %s, starting utilization %.1f%%" $die $core [expr {100.0 * $utilization}]]
if {$north && $floorplan_kind ne "top" && $utilization > $north_max_utilization} {
  fail "the north revision starts above [expr {100 * $north_max_utilization}]% utilization"
}

# Macros, rows and pins
place_level_macros $outline
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    fail "macro [$inst getName] was not placed by the floorplan"
  }
}
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y
place_level_pins $outline
if {[info procs level_obstructions] ne ""} {
  level_obstructions $outline
}

# Outline for the levels that are sized from this one
set file [open $build_dir/outline.tcl w]
puts $file "set outline_die {$die}"
puts $file "set outline_core {$core}"
puts $file [list set outline_cell_area $cell_area]
puts $file [list set outline_macro_area $macro_area]
foreach {key value} [dict get $outline figures] {
  puts $file [list set outline_$key [format %.4f $value]]
}
close $file

save_stage floorplan
write_def $build_dir/floorplan.def
