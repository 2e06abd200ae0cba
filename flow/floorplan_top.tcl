# Top floorplan: the lanes stacked north (lane 0) to south (lane 3), the leaf
# along their east ends, and the top's own logic in a north strip (AXI,
# counters, update engine), a west strip (ingress) and an east strip
# (egress). The NoC's share of M7 is held back by obstructions.

proc instance {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    fail "instance $name is missing"
  }
  return $inst
}

# Cell area of the instances whose names match one of the patterns
proc region_area {patterns} {
  set area 0.0
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [inst_name $inst]]} {
        set area [expr {$area + [master_width $inst] * [master_height $inst]}]
        break
      }
    }
  }
  return $area
}

proc level_outline {cell_area macro_area} {
  global north core_margin partition_channel partition_channel_north north_share
  global strip_utilization min_strip west_strip_patterns east_strip_patterns
  global lane_instances leaf_instance build_root north_max_utilization
  set lane [[instance [lindex $lane_instances 0]] getMaster]
  set leaf [[instance $leaf_instance] getMaster]
  set lane_width [microns [$lane getWidth]]
  set lane_height [microns [$lane getHeight]]
  set leaf_width [microns [$leaf getWidth]]
  set leaf_height [microns [$leaf getHeight]]
  set channel [expr {$north ? $partition_channel_north : $partition_channel}]
  if {abs($leaf_height - (4 * $lane_height + 3 * $channel)) > 0.001} {
    fail "the leaf's height of $leaf_height um does not match the lane stack"
  }

  if {$north} {
    # Strips as in the base revision, die height less the north share
    source $build_root/sabzevar_lpm/outline.tcl
    set west $outline_west_strip
    set east $outline_east_strip
    set die_width [lindex $outline_die 2]
    set die_height $outline_north_die_height
    set north_strip [expr {$die_height - 2 * $core_margin - $leaf_height}]
    if {abs($die_width - (2 * $core_margin + $west + $lane_width + $channel + $leaf_width + $east)) > 0.001} {
      fail "the north revision's partitions do not fill the base revision's width"
    }
  } else {
    # Strips sized from the cell area that they hold
    set stack_height $leaf_height
    set west_area [region_area $west_strip_patterns]
    set east_area [region_area $east_strip_patterns]
    set north_area [expr {$cell_area - $west_area - $east_area}]
    set west [snap_up [expr {max($min_strip, $west_area / ($strip_utilization * $stack_height))}] 0.432]
    set east [snap_up [expr {max($min_strip, $east_area / ($strip_utilization * $stack_height))}] 0.432]
    set die_width [expr {2 * $core_margin + $west + $lane_width + $channel + $leaf_width + $east}]
    set north_strip [expr {max($min_strip, $north_area / ($strip_utilization * ($die_width - 2 * $core_margin)))}]
    set north_strip [snap_up $north_strip 2.16]
    set die_height [expr {2 * $core_margin + $stack_height + $north_strip}]
  }

  set figures [list west_strip $west east_strip $east north_strip $north_strip channel $channel \
    lane_width $lane_width lane_height $lane_height leaf_width $leaf_width leaf_height $leaf_height]

  # Plan of the north revision: same width and strips, 8% less height, and
  # partitions reshaped at most to the north utilization limit
  if {!$north} {
    source $build_root/lpm_lane/outline.tcl
    set lane_area [expr {$outline_cell_area + $outline_macro_area}]
    set lane_margin [lindex $outline_core 0]
    source $build_root/lpm_leaf/outline.tcl
    set leaf_area [expr {$outline_cell_area + $outline_macro_area}]
    set leaf_margin [lindex $outline_core 0]
    # The share is taken of the height up to the core's north edge, which
    # gives up a little more than 8% of the die
    set north_die_height [snap_down [expr {(1.0 - $north_share) * ($die_height - $core_margin)}] 2.16]
    set north_channel $partition_channel_north
    set north_lane_height [snap_down [expr {($north_die_height - 2 * $core_margin - $north_strip - 3 * $north_channel) / 4.0}] 0.54]
    set north_lane_height [expr {$north_lane_height + 2 * $lane_margin}]
    while {4 * $north_lane_height + 3 * $north_channel + $north_strip + 2 * $core_margin > $north_die_height} {
      set north_lane_height [expr {$north_lane_height - 0.54}]
    }
    set north_leaf_height [expr {4 * $north_lane_height + 3 * $north_channel}]

    # The width left for the lane and the leaf is shared so that both start
    # at the same utilization
    set lane_core_height [expr {$north_lane_height - 2 * $lane_margin}]
    set leaf_core_height [snap_down [expr {$north_leaf_height - 2 * $leaf_margin}] 0.27]
    set shared [expr {$die_width - 2 * $core_margin - $west - $east - $north_channel - 2 * $lane_margin - 2 * $leaf_margin}]
    set north_utilization [expr {($lane_area / $lane_core_height + $leaf_area / $leaf_core_height) / $shared}]
    set north_leaf_width [snap_up [expr {$leaf_area / ($north_utilization * $leaf_core_height)}] 0.432]
    set north_leaf_width [expr {$north_leaf_width + 2 * $leaf_margin}]
    set north_lane_width [expr {$die_width - 2 * $core_margin - $west - $east - $north_channel - $north_leaf_width}]
    set north_lane_utilization [expr {$lane_area / (($north_lane_width - 2 * $lane_margin) * $lane_core_height)}]
    set north_leaf_utilization [expr {$leaf_area / (($north_leaf_width - 2 * $leaf_margin) * $leaf_core_height)}]
    puts [format "north plan: die height %.2f um, lane %.2f x %.2f um at %.1f%%, leaf %.2f x %.2f um at %.1f%%" \
      $north_die_height $north_lane_width $north_lane_height [expr {100 * $north_lane_utilization}] \
      $north_leaf_width $north_leaf_height [expr {100 * $north_leaf_utilization}]]
    if {max($north_lane_utilization, $north_leaf_utilization) > $north_max_utilization} {
      fail "the north revision's partitions would start above [expr {100 * $north_max_utilization}]%"
    }
    lappend figures north_die_height $north_die_height north_channel $north_channel \
      north_lane_width $north_lane_width north_lane_height $north_lane_height \
      north_leaf_width $north_leaf_width north_leaf_height $north_leaf_height \
      north_lane_utilization $north_lane_utilization
  }

  set core [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
  return [dict create die [list 0 0 $die_width $die_height] core $core figures $figures]
}

# South-west corner of each partition, on the 48 nm pitch of the M4 and M5
# tracks, so that the router reaches the partitions' pins where their views
# put them. The lanes stand on the lowest grid point at or above the core's
# south edge and each one above the lane below it on the highest grid point
# that keeps their channel at or below the target; the leaf likewise east of
# the lanes.
proc partition_places {outline} {
  global lane_instances leaf_instance partition_pin_pitch
  set core [dict get $outline core]
  set figures [dict get $outline figures]
  set grid $partition_pin_pitch
  set lane_height [dict get $figures lane_height]
  set channel [dict get $figures channel]
  set x [snap_up [expr {[lindex $core 0] + [dict get $figures west_strip]}] $grid]
  set y [snap_up [lindex $core 1] $grid]
  set rows [list $y]
  for {set lane 2} {$lane >= 0} {incr lane -1} {
    set y [snap_down [expr {$y + $lane_height + $channel}] $grid]
    lappend rows $y
  }
  set places {}
  foreach name $lane_instances {
    set lane [scan $name {u_lane%d}]
    lappend places $name [list $x [lindex $rows [expr {3 - $lane}]]]
  }
  set leaf_x [snap_down [expr {$x + [dict get $figures lane_width] + $channel}] $grid]
  lappend places $leaf_instance [list $leaf_x [lindex $rows 0]]
  return $places
}

proc place_level_macros {outline} {
  foreach {name place} [partition_places $outline] {
    place_macro -macro_name $name -location $place -orientation R0 -exact
    [instance $name] setPlacementStatus FIRM
  }
}

# Keys on the west and results on the east, each facing its lane, below
# the north revision's cut so that both revisions keep them; everything
# else on the north edge, nothing on the south
proc place_level_pins {outline} {
  global north build_root pin_layer_horizontal pin_layer_vertical
  if {$north || [info exists ::floorplan_from]} {
    source $build_root/sabzevar_lpm/pins.tcl
    set die_height [lindex [dict get $outline die] 3]
    foreach {name layer x y} $base_pins {
      if {$y > $die_height - 1.0} {
        set y $die_height
      }
      place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    }
    return
  }

  set figures [dict get $outline figures]
  set pitch [expr {[dict get $figures lane_height] + [dict get $figures channel]}]
  set north_pitch [expr {[dict get $figures north_lane_height] + [dict get $figures north_channel]}]
  set south [lindex [dict get $outline core] 1]
  set sides {}
  for {set lane 0} {$lane < 4} {incr lane} {
    # Overlap of the lane's rows in the two revisions
    set base_top [expr {$south + [dict get $figures leaf_height] - $lane * $pitch}]
    set north_top [expr {$south + [dict get $figures north_leaf_height] - $lane * $north_pitch}]
    set top [expr {min($base_top, $north_top) - 2.0}]
    set bottom [expr {max($base_top - [dict get $figures lane_height], $north_top - [dict get $figures north_lane_height]) + 2.0}]
    set_io_pin_constraint -pin_names [port_names key${lane}_*] -region left:$bottom-$top
    set_io_pin_constraint -pin_names [port_names res${lane}_*] -region right:$bottom-$top
    lappend sides {*}[port_names key${lane}_*] {*}[port_names res${lane}_*]
  }
  set north_pins {}
  foreach bterm [[block] getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [lsearch -exact $sides [$bterm getName]] < 0} {
      lappend north_pins [$bterm getName]
    }
  }
  set_io_pin_constraint -pin_names $north_pins -region top:*
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 5.0

  # Pin places for the north revision
  set file [open [level_dir sabzevar_lpm]/pins.tcl w]
  set pins {}
  foreach bterm [[block] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        lappend pins [$bterm getName] [[$box getTechLayer] getName] $x $y
      }
    }
  }
  puts $file [list set base_pins $pins]
  close $file
}

# Outline, strips and partition places of an earlier release's floorplan,
# from the figures that it wrote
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

proc port_names {pattern} {
  set names {}
  foreach bterm [[block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {[llength $names] == 0} {
    fail "no port matches $pattern"
  }
  return $names
}

# The NoC's third of the M7 tracks, as obstructions in evenly spaced
# vertical bands over the whole die, and the channels kept free of the
# top's logic
proc level_obstructions {outline} {
  global noc_band_period noc_share leaf_instance
  set layer [[[ord::get_db] getTech] findLayer M7]
  set die [dict get $outline die]
  set width [expr {$noc_band_period * $noc_share}]
  set bands 0
  for {set x [expr {$noc_band_period - $width}]} {$x < [lindex $die 2]} {set x [expr {$x + $noc_band_period}]} {
    set right [expr {min($x + $width, [lindex $die 2])}]
    odb::dbObstruction_create [block] $layer [dbu $x] [dbu [lindex $die 1]] [dbu $right] [dbu [lindex $die 3]]
    incr bands
  }
  puts "noc: $bands M7 bands of [format %.2f $width] um every $noc_band_period um"

  # The channels between partitions stay plain: soft blockages keep the
  # top's logic in its strips and still let repair put buffers there.
  set places [partition_places $outline]
  set figures [dict get $outline figures]
  set channel [dict get $figures channel]
  set lane_width [dict get $figures lane_width]
  set lane_height [dict get $figures lane_height]
  set channels {}
  foreach lane {1 2 3} {
    lassign [dict get $places u_lane$lane] x y
    set above [lindex [dict get $places u_lane[expr {$lane - 1}]] 1]
    lappend channels [list $x [expr {$y + $lane_height}] [expr {$x + $lane_width}] $above]
  }
  lassign [dict get $places u_lane3] x y
  set leaf_x [lindex [dict get $places $leaf_instance] 0]
  lappend channels [list [expr {$x + $lane_width}] $y $leaf_x [expr {$y + [dict get $figures leaf_height]}]]
  foreach box $channels {
    set blockage [odb::dbBlockage_create [block] {*}[lmap value $box {dbu $value}]]
    $blockage setSoft
  }
  puts "channels: [llength $channels] kept plain by soft blockages"
}
