# Hold ECO on the routed database: a delay cell in front of each end that
# misses hold by extracted timing, then an incremental route. The
# functional mode goes first; eco_shift.tcl runs the same for scan shift.

if {![info exists eco_mode]} {
  set eco_mode func
}
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
load_stage_corners [dict get {func detail_route shift eco} $eco_mode]
set ::env(FUNC_SDC) constraints/$level.$eco_mode.sdc
read_constraints_after_tree
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Ends under the margin at either corner, by extracted timing, with the
# worst slack of each
proc hold_misses {} {
  global eco_hold_margin platform_dir
  extract_routed
  set ends [dict create]
  foreach corner {fast slow} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -sort_by_slack \
        -group_path_count 1000 -endpoint_path_count 1 -slack_max $eco_hold_margin] {
      set pin [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      # An output port's net is held, so its cell goes in front of the
      # port's own buffer
      if {[llength [get_ports -quiet $pin]] == 1} {
        set driver [get_pins -of_objects [get_nets -of_objects [get_ports $pin]] -filter "direction == output"]
        set pin [get_full_name [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]
      }
      if {[llength [get_pins -quiet $pin]] != 1} {
        continue
      }
      if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} {
        dict set ends $pin $slack
      }
    }
  }
  return $ends
}

# Register leaves of the routed tree
# Extracted clock wires put some leaves well ahead of the clock's mean that
# the estimate at the tree had within a few ps (the top's egress registers
# by up to 50 ps), and sign-off holds the port registers within 5% of the
# period of the mean. Each leaf further ahead than the spread given gets
# delay buffers after its driver, enough to bring it within the spread,
# before hold is mended.
proc slow_clock_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 [get_pins $pin]}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    fail "no clock arrival at $pin"
  }
  return [expr {($early + $late) / 2}]
}

if {$eco_mode eq "func"} {
  extract_routed
  set delayed 0
  global_route -start_incremental
  foreach {clock spread} $clock_leaf_spread {
    set leaves [dict create]
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      if {[get_property [get_cells -of_objects $pin] is_macro] || [get_property $pin lib_pin_name] ne "CLK"} {
        continue
      }
      set time [slow_clock_arrival [get_full_name $pin]]
      dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $time
      set total [expr {$total + $time}]
      incr count
    }
    set mean [expr {$total / $count}]
    dict for {net times} $leaves {
      set gap [expr {$mean - [tcl::mathop::+ {*}$times] / [llength $times]}]
      if {$gap <= $spread} {
        continue
      }
      set buffers [expr {int(ceil(($gap - $spread) / $clock_buffer_delay))}]
      for {set buffer 0} {$buffer < $buffers} {incr buffer} {
        insert_buffer -net $net -buffer_cell $clock_delay_buffer \
          -buffer_name clock_leaf_delay_$delayed -net_name clock_leaf_delay_net_$delayed
        incr delayed
      }
      puts [format "eco: clock leaf %s %.1f ps ahead of the mean of %s, %d buffers" $net $gap $clock $buffers]
    }
  }
  detailed_placement
  global_route -end_incremental
  if {$delayed > 0} {
    detailed_route -output_drc $build_dir/eco.drc.rpt -bottom_routing_layer $min_routing_layer \
      -top_routing_layer $max_routing_layer -verbose 1
  }
}

# Rounds of delay cells and incremental routes, since a route can move
# other ends under the margin. An end gets as many cells in a row as its
# miss asks for, at the delay that one cell is taken to add.
set index 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set ends [hold_misses]
  puts "eco: $eco_mode round $round, [dict size $ends] ends under $eco_hold_margin ps of hold"
  if {[dict size $ends] == 0} {
    break
  }
  if {[dict size $ends] > $eco_max_ends} {
    fail "[dict size $ends] ends miss hold, more than an ECO should take ($eco_max_ends)"
  }
  global_route -start_incremental
  dict for {pin slack} $ends {
    set count [expr {max(1, int(ceil(($eco_hold_margin - $slack) / $eco_buffer_delay)))}]
    for {set cell 0} {$cell < $count} {incr cell} {
      insert_buffer -load_pins [get_pins $pin] -buffer_cell $eco_hold_buffer \
        -buffer_name eco_${eco_mode}_hold_$index -net_name eco_${eco_mode}_hold_net_$index
      incr index
    }
    puts [format "eco: %d x %s in front of %s (%.1f ps)" $count $eco_hold_buffer $pin $slack]
  }
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $build_dir/eco.drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
}

set antennas [check_antennas -report_file $build_dir/eco.antenna.rpt]
if {$antennas > 0} {
  fail "$antennas nets break the antenna rules"
}
report_corner_timing [dict get {func eco shift eco_shift} $eco_mode] none
save_stage [dict get {func eco shift eco_shift} $eco_mode]
