# Lane floorplan: a horizontal strip with the macros in one row along the
# south edge, each with a logic channel at its pin edge on the west

# Macros in pipeline order, from the instance patterns of the settings
proc lane_macros {} {
  global lane_macro_order
  set ordered {}
  foreach pattern $lane_macro_order {
    set matched {}
    foreach inst [[block] getInsts] {
      if {[[$inst getMaster] isBlock] && [string match $pattern [inst_name $inst]]} {
        lappend matched $inst
      }
    }
    if {[llength $matched] != 1} {
      fail "macro pattern $pattern matches [llength $matched] instances"
    }
    lappend ordered [lindex $matched 0]
  }
  set macro_count 0
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      incr macro_count
    }
  }
  if {$macro_count != [llength $ordered]} {
    fail "the lane has $macro_count macros, the order names [llength $ordered]"
  }
  return $ordered
}

proc level_outline {cell_area macro_area} {
  global north utilization row_band core_margin min_macro_channel max_macro_channel build_root
  set macro_width 0.0
  set macro_height 0.0
  foreach inst [lane_macros] {
    set macro_width [expr {$macro_width + [master_width $inst]}]
    set macro_height [expr {max($macro_height, [master_height $inst])}]
  }
  set macro_count [llength [lane_macros]]

  # Height from the macro row and the band of rows above it, width from the
  # utilization. The north revision takes both from the top's plan.
  if {!$north} {
    set core_height [snap_up [expr {$macro_height + $row_band}] 0.54]
    set core_width [expr {($cell_area + $macro_area) / ($utilization * $core_height)}]
    set core_width [snap_up $core_width 0.432]
  } else {
    source $build_root/sabzevar_lpm/outline.tcl
    set core_height [expr {$outline_north_lane_height - 2 * $core_margin}]
    set core_width [expr {$outline_north_lane_width - 2 * $core_margin}]
  }
  set channel [expr {($core_width - $macro_width) / $macro_count}]
  if {$channel < $min_macro_channel || $channel > $max_macro_channel} {
    fail [format "lane macro channels of %.2f um lie outside %.1f to %.1f um" \
      $channel $min_macro_channel $max_macro_channel]
  }
  set die_width [expr {$core_width + 2 * $core_margin}]
  set die_height [expr {$core_height + 2 * $core_margin}]
  return [dict create \
    die [list 0 0 $die_width $die_height] \
    core [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
    figures [list channel $channel lane_height $die_height lane_width $die_width]]
}

# Macros flush with the south edge of the core, each east of its channel
proc place_level_macros {outline} {
  set core [dict get $outline core]
  set channel [dict get $outline figures channel]
  set x [lindex $core 0]
  set y [lindex $core 1]
  foreach inst [lane_macros] {
    set x [expr {$x + $channel}]
    set x_placed [snap_down $x 0.054]
    place_macro -macro_name [$inst getName] -location [list $x_placed $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    set x [expr {$x + [master_width $inst]}]
  }
}

# Inputs on the west edge, outputs on the east edge
proc place_level_pins {outline} {
  global pin_layer_horizontal pin_layer_vertical
  set_io_pin_constraint -direction input -region left:*
  set_io_pin_constraint -direction output -region right:*
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2.0
}
