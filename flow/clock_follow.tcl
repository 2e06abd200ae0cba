# Clock follow at the fast corner
# The tree stage sets the follow of one clock behind another at the slow
# corner, where its root's delay buffers are slower against the leader's
# wires than at the fast corner, and a 35 ps follow there came to a few ps
# at the fast one. Hold between the two clocks is judged at the fast corner,
# so the follow is topped up there.

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
load_stage cts FF
read_constraints_after_tree
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

proc clock_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 3 [get_pins $pin]}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    fail "no clock arrival at $pin"
  }
  return [expr {($early + $late) / 2}]
}

# Mean arrival at the clock's own registers, without macros and partitions
proc register_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $pin lib_pin_name] ne "CLK"} {
      continue
    }
    set total [expr {$total + [clock_arrival [get_full_name $pin]]}]
    incr count
  }
  if {$count == 0} {
    fail "no registers on $clock"
  }
  return [expr {$total / $count}]
}

foreach {clock leader offset} $clock_follow_fast {
  estimate_parasitics -placement
  set port_net [[[block] findBTerm [get_full_name [get_property [get_clocks $clock] sources]]] getNet]
  set added 0
  set before [expr {[register_arrival $clock] - [register_arrival $leader]}]
  while {[register_arrival $clock] - [register_arrival $leader] < $offset && $added < 20} {
    insert_buffer -net [$port_net getName] -buffer_cell $clock_delay_buffer \
      -buffer_name clock_follow_${clock}_$added -net_name clock_follow_${clock}_net_$added
    estimate_parasitics -placement
    incr added
  }
  set after [expr {[register_arrival $clock] - [register_arrival $leader]}]
  puts [format "clock: %s follows %s by %+.1f ps at the fast corner, %+.1f ps after %d more delay buffers" \
    $clock $leader $before $after $added]
  if {$after < $offset} {
    fail "$clock follows $leader by [format %.1f $after] ps, short of $offset ps"
  }
}

detailed_placement
check_placement -verbose
report_clock_skew
save_stage clock_follow
