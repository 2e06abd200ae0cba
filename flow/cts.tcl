# Clock tree: one tree a clock through the clock gates, the SRAMs hung on
# its leaves after it is built

source [file join [file dirname [info script]] common.tcl]
load_stage detail_place

# Partitions on the routing grid
# The floorplan puts every partition on the 48 nm pitch of the M4 and M5
# tracks, where the router finds its pins; one off it stops the flow here,
# before any clock or signal wire exists.
set pitch [dbu $partition_pin_pitch]
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] ni $partition_views} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$x % $pitch != 0 || $y % $pitch != 0} {
    fail [format "partition %s at %.3f %.3f um is off the %.3f um track grid" [inst_name $inst] \
      [microns $x] [microns $y] $partition_pin_pitch]
  }
}

read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own, which
# clocks them well ahead of their registers and costs hold buffers. Each
# SRAM goes back onto the register tree below its own clock gate.
set sram_clocks {}
foreach inst [instances_of fakeram*] {
  set iterm [$inst findITerm clk]
  lappend sram_clocks $iterm [[$iterm getNet] getName]
  $iterm disconnect
}

# A release may give more levels of the tree a non-default rule
set ndr_levels root_only
if {[info exists clock_ndr_levels]} {
  set ndr_levels $clock_ndr_levels
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -apply_ndr $ndr_levels

# Leaf nets of the tree below a net: those that reach register clock pins
proc clock_leaves {net} {
  set leaves {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(BUF|CKINV|INV)} [$master getName]]} {
      set output [[$iterm getInst] findITerm Y]
      lappend leaves {*}[clock_leaves [$output getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      incr sinks
    }
  }
  if {$sinks > 0} {
    lappend leaves $net
  }
  return $leaves
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Clock arrival at a pin, midway between early and late, in ps
proc clock_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 3 [get_pins $pin]}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    fail "no clock arrival at $pin"
  }
  return [expr {($early + $late) / 2}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# SRAM clock pins onto the register tree below their own gate
# The SRAM's clock pin loads a leaf far more than a register does, so each
# SRAM gets a small buffer of its own beside its pin, which keeps its
# current off the rails that feed the SRAM. The buffer is fed from the input
# of the nearest leaf buffer or of one of its drivers up the tree, whichever
# lands the SRAM's clock closest to the registers of that leaf, or to the
# gap ahead of them that a release gives (clock_sram_gap, in ps at SS).
set_propagated_clock [all_clocks]
set db [ord::get_db]
set master [$db findMaster $clock_sram_buffer]
set sram_gap [expr {[info exists clock_sram_gap] ? $clock_sram_gap : 0.0}]
set index 0
foreach {iterm net_name} $sram_clocks {
  set net [[block] findNet $net_name]
  set leaves [clock_leaves $net]
  if {[llength $leaves] == 0} {
    fail "no register leaf below $net_name for [inst_name [$iterm getInst]]"
  }
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    set box [[driver_of $leaf] getBBox]
    set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set driver [driver_of $best]
  if {![regexp {^BUF} [[$driver getMaster] getName]]} {
    $iterm connect $best
    puts "clock: [inst_name [$iterm getInst]] on [$best getName]"
    continue
  }
  set register ""
  foreach load [$best getITerms] {
    if {![$load isOutputSignal] && [[$load getMTerm] getName] eq "CLK"} {
      set register [pin_name $load]
      break
    }
  }

  set buffer [odb::dbInst_create [block] $master clock_sram_buffer_$index]
  set sram_net [odb::dbNet_create [block] clock_sram_net_$index]
  $sram_net setSigType CLOCK
  [$buffer findITerm Y] connect $sram_net
  $iterm connect $sram_net
  $buffer setLocation [expr {$x - [$master getWidth] - [dbu 1.0]}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED

  # Up to three taps up the tree, each timed
  set choice ""
  set choice_gap 0
  set tap $driver
  for {set level 0} {$level < 3} {incr level} {
    set tap_net [[$tap findITerm A] getNet]
    [$buffer findITerm A] connect $tap_net
    estimate_parasitics -placement
    set gap [expr {[clock_arrival [pin_name $iterm]] - [clock_arrival $register]}]
    if {$choice eq "" || abs($gap - $sram_gap) < abs($choice_gap - $sram_gap)} {
      set choice $tap_net
      set choice_gap $gap
    }
    set tap [driver_of $tap_net]
    if {$tap eq "" || ![regexp {^BUF} [[$tap getMaster] getName]]} {
      break
    }
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $choice
  puts [format "clock: %s on %s, fed from %s, %+.1f ps from its leaf's registers" \
    [inst_name [$iterm getInst]] [$buffer getName] [$choice getName] $choice_gap]
  incr index
}
global_connect

# Mean clock arrival at the registers of a clock, in ps
proc register_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || ![string match CLK [get_property $pin lib_pin_name]]} {
      continue
    }
    set total [expr {$total + [clock_arrival [get_full_name $pin]]}]
    incr count
  }
  return [expr {$count ? $total / $count : 0.0}]
}

# Register leaves well ahead of the clock's mean
# The tree builder leaves some leaves early, such as the top's egress
# registers beside the leaf partition, and sign-off holds the port registers
# within 5% of the period of the mean arrival. A delay buffer after the
# driver of each leaf whose registers' mean lies more than the spread given
# ahead of the clock's mean brings it in, one buffer a round.
proc register_arrivals {clock} {
  set found {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $pin lib_pin_name] ne "CLK"} {
      continue
    }
    dict set found [get_full_name $pin] [clock_arrival [get_full_name $pin]]
  }
  return $found
}

set delayed 0
foreach {clock spread} $clock_leaf_spread {
  for {set round 1} {$round <= 2} {incr round} {
    estimate_parasitics -placement
    set arrivals [register_arrivals $clock]
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set leaves [dict create]
    dict for {pin time} $arrivals {
      dict lappend leaves [get_full_name [get_nets -of_objects [get_pins $pin]]] $time
    }
    set early {}
    dict for {net times} $leaves {
      if {[tcl::mathop::+ {*}$times] / [llength $times] < $mean - $spread} {
        lappend early $net
      }
    }
    puts [format "clock: %s round %d, mean %.1f ps, %d leaves more than %.0f ps ahead" \
      $clock $round $mean [llength $early] $spread]
    foreach net $early {
      insert_buffer -net $net -buffer_cell $clock_delay_buffer \
        -buffer_name clock_leaf_delay_$delayed -net_name clock_leaf_delay_net_$delayed
      incr delayed
    }
    if {[llength $early] == 0} {
      break
    }
  }
}

# Trees that follow another
# A clock that enters on a port of its own gets a tree far shallower than
# one balanced against the partitions' insertion delays. Buffers at its root
# bring its registers' mean arrival to that of the clock it follows, plus
# the offset given, so that the paths between the two clocks see no skew
# beyond the tree's own and the offset.
foreach {clock leader offset} $clock_follow {
  estimate_parasitics -placement
  set port_net [[[block] findBTerm [get_full_name [get_property [get_clocks $clock] sources]]] getNet]
  set added 0
  while {1} {
    set gap [expr {[register_arrival $leader] + $offset - [register_arrival $clock]}]
    if {$gap < 0 || $added >= 40} {
      break
    }
    set buffer [insert_buffer -net [$port_net getName] -buffer_cell $clock_delay_buffer \
      -buffer_name clock_delay_${clock}_$added -net_name clock_delay_${clock}_net_$added]
    estimate_parasitics -placement
    set after [expr {[register_arrival $leader] + $offset - [register_arrival $clock]}]
    if {abs($after) >= abs($gap) && $buffer ne ""} {
      remove_buffers [get_cells [get_full_name $buffer]]
      break
    }
    incr added
  }
  puts [format "clock: %s follows %s with %d delay buffers at its root, %+.1f ps after it" \
    $clock $leader $added [expr {[register_arrival $clock] - [register_arrival $leader]}]]
}

detailed_placement
check_placement -verbose

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $build_dir/cts.skew.rpt
report_clock_skew
report_stage_timing cts
save_stage cts
