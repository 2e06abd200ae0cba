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
        -group_path_count 1000 -endpoint_path_count 1 -slack_max [input_margin]] {
      set pin [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      # Paths from inputs are held to a margin of their own, taken off the
      # slack so that the end asks for the difference too
      if {[llength [get_ports -quiet [get_full_name [get_property $path startpoint]]]] == 1} {
        set slack [expr {$slack - ([input_margin] - $eco_hold_margin)}]
      }
      if {$slack >= $eco_hold_margin} {
        continue
      }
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

if {$eco_mode eq "func" && (![info exists eco_leaf_delays] || $eco_leaf_delays)} {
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

# Cells in front of an end for the delay it lacks: one kind of cell as many
# times as its delay asks, or a chain from the delay cells that a release
# lists
proc hold_chain {need} {
  global eco_hold_buffer eco_buffer_delay
  if {[info exists ::eco_hold_cells]} {
    return [delay_chain $need $::eco_hold_cells]
  }
  return [lrepeat [expr {max(1, int(ceil($need / $eco_buffer_delay)))}] $eco_hold_buffer]
}

# Margin of paths from input ports. Their budgets count from the register
# nearest the clock's mean arrival, which sign-off picks at each corner alone
# and this session over both corners, so sign-off read hold on these paths
# up to 7 ps short of this session.
proc input_margin {} {
  global eco_hold_margin
  if {[info exists ::eco_input_margin]} {
    return [expr {max($eco_hold_margin, $::eco_input_margin)}]
  }
  return $eco_hold_margin
}

# Slew and load of the inserted cells, where a release asks: a delay cell
# is a weak driver, and one that drives a fanout of SRAM pins breaks the
# slew limit
proc repair_after_insertion {} {
  if {[info exists ::eco_repair_design] && $::eco_repair_design} {
    set_dont_use [get_lib_cells *_ASAP7_75t_SL]
    estimate_parasitics -placement
    repair_design
    unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
  }
}

# Inputs first, where a release asks: the delay that all loads of an input
# lack by extracted timing goes once behind the port's own buffer
if {[info exists eco_port_cells] && $eco_mode eq "func"} {
  extract_routed
  global_route -start_incremental
  set shared_count 0
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[llength [get_clocks -quiet $name]] > 0} {
      continue
    }
    set needs [dict create]
    foreach corner {fast slow} {
      foreach path [find_timing_paths -from $port -path_delay min -scenes $corner \
          -group_path_count 1000 -endpoint_path_count 1] {
        set end [get_full_name [get_property $path endpoint]]
        set need [expr {[input_margin] - [get_property $path slack]}]
        if {![dict exists $needs $end] || $need > [dict get $needs $end]} {
          dict set needs $end $need
        }
      }
    }
    set loads [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]
    if {[dict size $needs] == 0 || [llength $loads] != 1} {
      continue
    }
    set shared [tcl::mathfunc::min {*}[dict values $needs]]
    if {$shared <= 0} {
      continue
    }
    set output [get_pins -of_objects [get_cells -of_objects $loads] -filter "direction == output"]
    set net [get_full_name [get_nets -of_objects $output]]
    set chain [delay_chain $shared $eco_port_cells]
    foreach cell $chain {
      insert_buffer -net $net -buffer_cell $cell -buffer_name eco_port_hold_$shared_count \
        -net_name eco_port_hold_net_$shared_count
      incr shared_count
    }
    puts [format "eco: %s behind the buffer of %s (%.1f ps on all %d loads)" [join $chain " + "] $name \
      $shared [dict size $needs]]
  }
  repair_after_insertion
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $build_dir/eco.drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
  puts "eco: $shared_count delay cells behind input buffers"
}

# Nets with several ends short of hold, where a release asks: the delay
# that every load of the net lacks goes once at its driver, ahead of the
# fanout. An update-data bit that feeds several SRAMs would otherwise get
# a chain at each of them.
if {[info exists eco_shared_nets] && $eco_shared_nets && $eco_mode eq "func"} {
  set ends_by_net [dict create]
  dict for {pin slack} [hold_misses] {
    dict lappend ends_by_net [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
  }
  global_route -start_incremental
  set shared_count 0
  set smallest [lindex $eco_hold_cells end]
  dict for {net pins} $ends_by_net {
    set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
    if {[llength $pins] < 2 || [llength $driver] != 1} {
      continue
    }
    set shared 1e9
    set setup 1e9
    foreach load [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
      set hold [get_property $load slack_min]
      set late [get_property $load slack_max]
      if {![string is double -strict $hold] || abs($hold) > 1e6} {
        set shared 0
        break
      }
      set shared [expr {min($shared, $eco_hold_margin - $hold)}]
      if {[string is double -strict $late] && abs($late) < 1e6} {
        set setup [expr {min($setup, $late)}]
      }
    }
    if {$shared < $smallest} {
      continue
    }
    set chain [delay_chain $shared $eco_hold_cells]
    set delays [dict create {*}$eco_hold_cells]
    set slow 0.0
    foreach cell $chain {
      set slow [expr {$slow + $eco_slow_factor * [dict get $delays $cell]}]
    }
    if {$setup - $slow < $eco_setup_guard} {
      continue
    }
    foreach cell $chain {
      insert_buffer -net $net -buffer_cell $cell -buffer_name eco_net_hold_$shared_count \
        -net_name eco_net_hold_net_$shared_count
      incr shared_count
    }
    puts [format "eco: %s at the driver of %s (%.1f ps on all %d loads)" [join $chain " + "] $net \
      $shared [llength $pins]]
  }
  repair_after_insertion
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $build_dir/eco.drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
  puts "eco: $shared_count delay cells at the drivers of shared nets"
}

# Setup slack of the functional mode at every input pin, which the scan
# shift round reads, since cells that it adds must not break functional
# setup that its own constraints don't time
set functional_setup [dict create]
set setup_file $build_dir/eco.functional_setup.tcl
if {$eco_mode eq "shift" && [info exists eco_setup_guard]} {
  if {![file isfile $setup_file]} {
    fail "no functional setup slack from the functional round in $setup_file"
  }
  source $setup_file
}

proc write_functional_setup {file_name} {
  set values {}
  foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      lappend values [get_full_name $pin] [format %.1f $slack]
    }
  }
  set file [open $file_name w]
  puts $file [list set ::functional_setup [dict create {*}$values]]
  close $file
}

# Pin that takes the cells of an end: the end itself, or, where a release
# guards setup and the end's setup slack at the slow corner can't take the
# cells, the nearest input upstream on the end's early path that can. The
# cells' slow delay is taken as a multiple of their fast one. A release may
# keep the cells off the SRAM pins, since a delay cell that drives an SRAM
# pin and its wire is half as slow again at the slow corner as the factor
# says.
proc hold_pin {pin chain} {
  global eco_hold_cells
  if {![info exists ::eco_setup_guard]} {
    return $pin
  }
  set delays [dict create {*}$eco_hold_cells]
  set slow 0.0
  foreach cell $chain {
    set slow [expr {$slow + $::eco_slow_factor * [dict get $delays $cell]}]
  }
  set path [lindex [find_timing_paths -path_delay min -scenes fast -through [get_pins $pin]] 0]
  set off_sram [expr {[info exists ::eco_macro_upstream] && $::eco_macro_upstream}]
  if {$path eq "" && $off_sram} {
    set path [lindex [find_timing_paths -path_delay min -scenes fast -to [get_pins $pin]] 0]
  }
  if {$path eq ""} {
    if {$off_sram} {
      puts "eco: no early path through $pin at the fast corner"
    }
    return $pin
  }
  foreach point [lreverse [get_property $path points]] {
    set candidate [get_property $point pin]
    if {[get_property $candidate direction] ne "input"} {
      continue
    }
    if {$off_sram && [get_property [get_cells -of_objects $candidate] ref_name] in $::sram_masters} {
      continue
    }
    set name [get_full_name $candidate]
    set setup [get_property $candidate slack_max]
    if {[dict exists $::functional_setup $name]} {
      set setup [expr {min($setup, [dict get $::functional_setup $name])}]
    }
    if {[regexp {^(input\d+|port_buffer_\d+)/} $name]} {
      break
    }
    if {$setup - $slow >= $::eco_setup_guard} {
      if {$name ne $pin} {
        puts [format "eco: %s takes the cells of %s, whose setup slack is short" $name $pin]
      }
      return $name
    }
  }
  puts "eco: no pin upstream of $pin has the setup slack for its cells"
  return $pin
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
    set chain [hold_chain [expr {$eco_hold_margin - $slack}]]
    set pin [hold_pin $pin $chain]
    foreach cell $chain {
      insert_buffer -load_pins [get_pins $pin] -buffer_cell $cell \
        -buffer_name eco_${eco_mode}_hold_$index -net_name eco_${eco_mode}_hold_net_$index
      incr index
    }
    puts [format "eco: %s in front of %s (%.1f ps)" [join $chain " + "] $pin $slack]
  }
  repair_after_insertion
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
if {$eco_mode eq "func" && [info exists eco_setup_guard]} {
  extract_routed
  write_functional_setup $setup_file
}
report_corner_timing [dict get {func eco shift eco_shift} $eco_mode] none
save_stage [dict get {func eco shift eco_shift} $eco_mode]
