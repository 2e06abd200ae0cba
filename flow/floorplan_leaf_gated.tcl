# Leaf floorplan of release 1.5's clock-gated netlist: the leaf's own macro
# places, on release 1.0's outline and with release 1.3's pins of the same
# revision, so that the top's floorplan holds although the netlist is
# smaller

source [file join [file dirname [info script]] floorplan_leaf.tcl]

# Outline and figures of an earlier release's floorplan of the leaf
proc release_outline {folder} {
  if {![file isfile $folder/outline.tcl]} {
    fail "no outline of the earlier release in $folder"
  }
  source $folder/outline.tcl
  set figures {}
  foreach name [lsort [info vars outline_*]] {
    set key [string range $name 8 end]
    if {$key ni {die core cell_area macro_area}} {
      lappend figures $key [set $name]
    }
  }
  return [dict create die $outline_die core $outline_core figures $figures]
}

# Every signal pin where the earlier release put it
proc place_level_pins {outline} {
  global pins_from
  if {![file isfile $pins_from]} {
    fail "no pins of the earlier release in $pins_from"
  }
  source $pins_from
  set count 0
  foreach {name layer x y} $base_pins {
    if {[[block] findBTerm $name] eq "NULL"} {
      fail "the earlier release's pin $name is no port of the netlist"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    incr count
  }
  foreach bterm [[block] getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
      fail "port [$bterm getName] has no pin of the earlier release"
    }
  }
  puts "pins: $count placed as in $pins_from"
}
