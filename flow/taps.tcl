# Well taps

source [file join [file dirname [info script]] common.tcl]
load_stage pdn

set tap_master TAPCELL_ASAP7_75t_L
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y
global_connect

# Every row piece that is left must hold a tap
array set tapped {}
foreach inst [instances_of $tap_master] {
  set box [$inst getBBox]
  lappend tapped([$box yMin]) [$box xMin]
}
set bare 0
foreach row [[block] getRows] {
  set box [$row getBBox]
  set found 0
  if {![info exists tapped([$box yMin])]} {
    incr bare
    continue
  }
  foreach x $tapped([$box yMin]) {
    if {$x >= [$box xMin] && $x < [$box xMax]} {
      set found 1
      break
    }
  }
  if {!$found} {
    incr bare
  }
}
if {$bare > 0} {
  fail "$bare rows have no tap"
}
puts "taps: [llength [instances_of $tap_master]] in [llength [[block] getRows]] rows"

save_stage taps
