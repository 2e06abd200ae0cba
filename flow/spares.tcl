# Spare cells on a routed level: the clusters of the plan placed on free
# sites, their inputs tied low, their flops hung on the nearest clock leaf,
# and only those nets routed

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl

# The routed start, read from its own folder
set spare_dir $build_dir
set build_dir $::env(START_DIR)
load_stage_corners final
set build_dir $spare_dir
read_constraints_after_tree
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
source $::env(SPARE_PLAN)

# A spare load delays its leaf a little, which takes hold slack from the
# leaf's registers as ends and setup slack from them as starts. A leaf's
# margin is the smaller of the two over the design's worst.
extract_routed
set worst_setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set worst_hold [expr {[sta::worst_slack_cmd min] * 1e12}]
proc leaf_margin {leaf} {
  set sides {D {slack_min hold} SI {slack_min hold} QN {slack_max setup}}
  set least(setup) 1e9
  set least(hold) 1e9
  foreach clock_pin [get_pins -of_objects [get_nets $leaf]] {
    foreach pin [get_pins -of_objects [get_cells -of_objects $clock_pin]] {
      set side [get_property $pin lib_pin_name]
      if {![dict exists $sides $side]} {
        continue
      }
      lassign [dict get $sides $side] property check
      set slack [get_property $pin $property]
      if {[string is double -strict $slack] && abs($slack) < 1e20} {
        set least($check) [expr {min($least($check), $slack)}]
      }
    }
  }
  return [expr {min($least(setup) - $::worst_setup, $least(hold) - $::worst_hold)}]
}
puts [format "spares: worst slack %.1f ps setup, %.1f ps hold" $worst_setup $worst_hold]

foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
remove_fillers

# Cells on the planned sites
set spares {}
foreach cell $spare_cells {
  lassign $cell name master x y orient
  set library_cell [[ord::get_db] findMaster $master]
  if {$library_cell eq "NULL"} {
    fail "no master $master"
  }
  set inst [odb::dbInst_create [block] $library_cell $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend spares $inst
}

# Tied inputs
# Each tie cell drives a few inputs of its own cluster, so that an ECO
# frees an input by cutting one short branch.
foreach tie $spare_ties {
  lassign $tie name loads
  set net [odb::dbNet_create [block] ${name}_net]
  [[[block] findInst $name] findITerm L] connect $net
  foreach {load pin} $loads {
    [[[block] findInst $load] findITerm $pin] connect $net
  }
}

# Clocks of the spare flops
# Each takes the nearest candidate leaf that has 10 ps over the worst
# setup and hold slack, first among those within 15 um with no spare yet,
# then with one, then within 25 um; else the least loaded within 15 um.
# A second spare costs a leaf a picosecond or two, but a branch of 30 um
# or more can cost it 20.
foreach clock $spare_clocks {
  lassign $clock name candidates
  foreach {leaf near} $candidates {
    if {![info exists margin($leaf)]} {
      set margin($leaf) [leaf_margin $leaf]
      set spare_count($leaf) 0
    }
  }
  set best ""
  foreach {reach most} {15 0 15 1 25 0 25 1} {
    foreach {leaf near} $candidates {
      if {$near <= $reach && $spare_count($leaf) <= $most && $margin($leaf) >= 10} {
        set best $leaf
        break
      }
    }
    if {$best ne ""} {
      break
    }
  }
  if {$best eq ""} {
    foreach {leaf near} $candidates {
      if {$near > 15 && $best ne ""} {
        continue
      }
      if {$best eq "" || $spare_count($leaf) < $spare_count($best) ||
          ($spare_count($leaf) == $spare_count($best) && $margin($leaf) > $margin($best))} {
        set best $leaf
      }
    }
  }
  set net [[block] findNet $best]
  if {$net eq "NULL"} {
    fail "no clock leaf for $name among $candidates"
  }
  incr spare_count($best)
  [[[block] findInst $name] findITerm CLK] connect $net
  puts [format "spares: %s on %s, %.1f ps over the worst slack" $name $best $margin($best)]
}

foreach inst $spares {
  $inst setDoNotTouch 1
}
check_placement -verbose
puts "spares: [llength $spares] cells, [llength $spare_ties] ties, [llength $spare_clocks] flops on the clock tree"

# Routing of the tie nets and the clock leaves that gained a load
# The leaves keep their wires, so that the router only adds the branch to
# each spare flop: rerouted whole, a leaf came out up to 3 ps slower.
global_connect
global_route -end_incremental
detailed_route -output_drc $build_dir/spares.drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1

save_stage spares
