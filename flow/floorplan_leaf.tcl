# Leaf floorplan: a tall column along the east ends of the four lanes, with
# its banks in two columns whose pin edges face a centre channel

proc leaf_banks {} {
  global leaf_bank_pattern
  set banks {}
  for {set bank 0} {$bank < 8} {incr bank} {
    set pattern [string map [list BANK $bank] $leaf_bank_pattern]
    set matched {}
    foreach inst [[block] getInsts] {
      if {[[$inst getMaster] isBlock] && [string match $pattern [inst_name $inst]]} {
        lappend matched $inst
      }
    }
    if {[llength $matched] != 1} {
      fail "bank pattern $pattern matches [llength $matched] instances"
    }
    lappend banks [lindex $matched 0]
  }
  return $banks
}

# Height of the lane stack, width from the utilization
proc level_outline {cell_area macro_area} {
  global north utilization core_margin build_root min_centre_channel
  global partition_channel partition_channel_north
  set row_height 0.27
  source [level_dir lpm_lane]/outline.tcl
  set lane_height $outline_lane_height
  if {!$north} {
    set channel $partition_channel
    set die_height [expr {4 * $lane_height + 3 * $channel}]
    set core_height [snap_down [expr {$die_height - 2 * $core_margin}] $row_height]
    set core_width [expr {($cell_area + $macro_area) / ($utilization * $core_height)}]
    set core_width [snap_up $core_width 0.432]
  } else {
    source $build_root/sabzevar_lpm/outline.tcl
    set channel $partition_channel_north
    set die_height $outline_north_leaf_height
    set core_height [snap_down [expr {$die_height - 2 * $core_margin}] $row_height]
    set core_width [expr {$outline_north_leaf_width - 2 * $core_margin}]
  }
  set bank_width [master_width [lindex [leaf_banks] 0]]
  set centre [expr {$core_width - 2 * $bank_width}]
  if {$centre < $min_centre_channel} {
    fail [format "leaf centre channel of %.1f um is below %.1f um" $centre $min_centre_channel]
  }
  set die_width [expr {$core_width + 2 * $core_margin}]
  return [dict create \
    die [list 0 0 $die_width $die_height] \
    core [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
    figures [list centre_channel $centre lane_height $lane_height lane_channel $channel \
             leaf_width $die_width leaf_height $die_height]]
}

# Banks 0 to 3 in the west column, mirrored so that their pins face east,
# and banks 4 to 7 in the east column facing west. The gaps between banks
# let the lane requests cross the west column below M5.
proc place_level_macros {outline} {
  set core [dict get $outline core]
  set banks [leaf_banks]
  set bank_width [master_width [lindex $banks 0]]
  set bank_height [master_height [lindex $banks 0]]
  set core_height [expr {[lindex $core 3] - [lindex $core 1]}]
  set gap [expr {($core_height - 4 * $bank_height) / 4.0}]
  set west [lindex $core 0]
  set east [snap_down [expr {[lindex $core 2] - $bank_width}] 0.054]
  for {set row 0} {$row < 4} {incr row} {
    set y [expr {[lindex $core 3] - ($row + 0.5) * $gap - ($row + 1) * $bank_height}]
    set y [snap_down $y 2.16]
    place_macro -macro_name [[lindex $banks $row] getName] -location [list $west $y] -orientation MY -exact
    place_macro -macro_name [[lindex $banks [expr {$row + 4}]] getName] -location [list $east $y] -orientation R0 -exact
  }
  foreach bank $banks {
    $bank setPlacementStatus FIRM
  }
}

# Bits of a port that belong to one lane
proc lane_bits {port width lane} {
  set names {}
  set block [block]
  for {set bit [expr {$lane * $width}]} {$bit < ($lane + 1) * $width} {incr bit} {
    set name $port\[$bit\]
    if {[$block findBTerm $name] eq "NULL"} {
      if {$width == 1 && [$block findBTerm $port] ne "NULL"} {
        set name $port
      } else {
        fail "port $name is missing"
      }
    }
    lappend names $name
  }
  return $names
}

# Each lane's request and stall pins on the west edge, and its result and
# credit pins on the east edge facing the egress, at that lane's height.
# Everything else comes from the north strip.
proc place_level_pins {outline} {
  global pin_layer_horizontal pin_layer_vertical leaf_west_ports leaf_east_ports
  set figures [dict get $outline figures]
  set lane_height [dict get $figures lane_height]
  set channel [dict get $figures lane_channel]
  set die_height [lindex [dict get $outline die] 3]
  set placed {}
  for {set lane 0} {$lane < 4} {incr lane} {
    set top [expr {$die_height - $lane * ($lane_height + $channel) - 3.0}]
    set bottom [expr {$top - $lane_height + 6.0}]
    foreach {edge ports} [list left $leaf_west_ports right $leaf_east_ports] {
      set names {}
      foreach {port width} $ports {
        lappend names {*}[lane_bits $port $width $lane]
      }
      set_io_pin_constraint -pin_names $names -region $edge:$bottom-$top
      lappend placed {*}$names
    }
  }
  set north_pins {}
  foreach bterm [[block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[lsearch -exact $placed [$bterm getName]] < 0} {
      lappend north_pins [$bterm getName]
    }
  }
  set_io_pin_constraint -pin_names $north_pins -region top:*
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2.0
}
