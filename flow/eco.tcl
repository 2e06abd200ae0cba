# Hold ECO on the routed database: a delay cell in front of each end that
# misses hold by extracted timing, then an incremental route

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
load_stage_corners detail_route
read_constraints_after_tree
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Ends under the margin at either corner, by extracted timing
proc hold_misses {} {
  global eco_hold_margin platform_dir
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  set ends {}
  foreach corner {fast slow} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -sort_by_slack \
        -group_path_count 1000 -endpoint_path_count 1 -slack_max $eco_hold_margin] {
      set pin [get_full_name [get_property $path endpoint]]
      # An output port's net is held, so its cell goes in front of the
      # port's own buffer
      if {[llength [get_ports -quiet $pin]] == 1} {
        set driver [get_pins -of_objects [get_nets -of_objects [get_ports $pin]] -filter "direction == output"]
        set pin [get_full_name [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]
      }
      if {[lsearch -exact $ends $pin] < 0 && [llength [get_pins -quiet $pin]] == 1} {
        lappend ends $pin
      }
    }
  }
  return $ends
}

# Rounds of delay cells and incremental routes, since a route can move
# other ends under the margin
set index 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set ends [hold_misses]
  puts "eco: round $round, [llength $ends] ends under $eco_hold_margin ps of hold"
  if {[llength $ends] == 0} {
    break
  }
  if {[llength $ends] > $eco_max_ends} {
    fail "[llength $ends] ends miss hold, more than an ECO should take ($eco_max_ends)"
  }
  global_route -start_incremental
  foreach pin $ends {
    insert_buffer -load_pins [get_pins $pin] -buffer_cell $eco_hold_buffer \
      -buffer_name eco_hold_$index -net_name eco_hold_net_$index
    puts "eco: $eco_hold_buffer in front of $pin"
    incr index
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
report_corner_timing eco none
save_stage eco
