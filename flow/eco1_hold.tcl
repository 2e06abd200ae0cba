# Hold repair of ECO 1 in one mode (ECO1_MODE func or shift), on the ends
# that the change touched alone: those behind a new cell and the inputs of
# the new registers. A delay cell goes in front of each end under the
# margin, as in release 1.0's hold ECO, and the changed nets are routed.

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl

set mode $::env(ECO1_MODE)

# The kit's largest delay cell, taken as 30 ps at the fast corner; one
# measured 35 ps on the routed top
set eco1_delay_cell HB4xp67_ASAP7_75t_L
set eco1_delay_cell_ps 30
load_stage_corners [dict get {func eco1 shift eco1_func} $mode]
set ::env(FUNC_SDC) constraints/$level.$mode.sdc
read_constraints_after_tree
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Ends of the change
set file [open $build_dir/eco1.cells]
set new_cells [split [string trim [read $file]] "\n"]
close $file
set outputs {}
set ends {}
foreach name $new_cells {
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1} {
    fail "no cell $name"
  }
  lappend outputs {*}[get_pins -of_objects $cell -filter "direction == output"]
  if {[string match u_* $name]} {
    foreach pin {D SI SE} {
      lappend ends [get_full_name [get_pins -of_objects $cell -filter "lib_pin_name == $pin"]]
    }
  }
}
foreach pin [get_fanout -from $outputs -endpoints_only] {
  lappend ends [get_full_name $pin]
}
set ends [lsort -unique $ends]
puts "eco1: $mode, [llength $ends] ends behind the change"

# Ends of the change under the margin at either corner, with the worst slack
proc hold_misses {ends} {
  global eco_hold_margin
  extract_routed
  set misses [dict create]
  foreach corner {fast slow} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -sort_by_slack \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max $eco_hold_margin] {
      set pin [get_full_name [get_property $path endpoint]]
      if {[lsearch -exact -sorted $ends $pin] < 0} {
        continue
      }
      set slack [get_property $path slack]
      # An output port's cell goes in front of the port's own buffer
      if {[llength [get_ports -quiet $pin]] == 1} {
        set driver [get_pins -of_objects [get_nets -of_objects [get_ports $pin]] -filter "direction == output"]
        set pin [get_full_name [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]
      }
      if {![dict exists $misses $pin] || $slack < [dict get $misses $pin]} {
        dict set misses $pin $slack
      }
    }
  }
  return $misses
}

set index 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set misses [hold_misses $ends]
  puts "eco1: $mode round $round, [dict size $misses] ends under $eco_hold_margin ps of hold"
  if {[dict size $misses] == 0} {
    break
  }

  # Every cell is held before the delay cells go in, so that only these
  # move in legalization
  set held {}
  foreach cell [[block] getInsts] {
    if {[$cell getPlacementStatus] eq "PLACED"} {
      $cell setPlacementStatus LOCKED
      lappend held $cell
    }
  }
  global_route -start_incremental
  # Misses of more than a delay cell's worth take delay cells, the rest
  # the ECO's buffers, as release 1.0's
  dict for {pin slack} $misses {
    set need [expr {$eco_hold_margin - $slack}]
    if {$need > $eco1_delay_cell_ps} {
      set master $eco1_delay_cell
      set count [expr {int(ceil($need / $eco1_delay_cell_ps))}]
    } else {
      set master $eco_hold_buffer
      set count [expr {max(1, int(ceil($need / $eco_buffer_delay)))}]
    }
    for {set cell 0} {$cell < $count} {incr cell} {
      insert_buffer -load_pins [get_pins $pin] -buffer_cell $master \
        -buffer_name eco1_${mode}_hold_$index -net_name eco1_${mode}_hold_net_$index
      incr index
    }
    puts [format "eco1: %d x %s in front of %s (%.1f ps)" $count $master $pin $slack]
  }

  detailed_placement
  foreach cell $held {
    $cell setPlacementStatus PLACED
  }
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $build_dir/eco1_$mode.drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
}
set misses [hold_misses $ends]
puts "eco1: $mode, [dict size $misses] ends of the change left under $eco_hold_margin ps of hold"

# Setup on the ends of the change
set worst ""
foreach path [find_timing_paths -path_delay max -scenes slow -sort_by_slack -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 50] {
  if {[lsearch -exact -sorted $ends [get_full_name [get_property $path endpoint]]] >= 0} {
    set worst [get_property $path slack]
    break
  }
}
puts "eco1: $mode, worst setup slack behind the change [expr {$worst eq "" ? "over 50 ps" : "$worst ps"}]"

set file [open $build_dir/eco1.cells a]
foreach cell [[block] getInsts] {
  if {[string match eco1_${mode}_hold_* [$cell getName]]} {
    puts $file [$cell getName]
  }
}
close $file

report_corner_timing eco1_$mode none
save_stage eco1_$mode
