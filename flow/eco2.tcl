# Release 1.4: LANE_DISABLE on release 1.3's routed top of one revision,
# built from spare cells and new wires alone. No cell is added, removed,
# moved or resized.

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl

# Release 1.3's final database, read from its folder
set eco_dir $build_dir
set build_dir $::env(START_DIR)
load_stage_corners final
set build_dir $eco_dir
read_constraints_after_tree

proc inst {name} {
  set found [[block] findInst $name]
  if {$found eq "NULL"} {
    fail "no instance $name"
  }
  return $found
}

proc pin_net {inst_name pin} {
  set net [[[inst $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    fail "no net on $inst_name/$pin"
  }
  return $net
}

proc net {name} {
  set found [[block] findNet $name]
  if {$found eq "NULL"} {
    fail "no net $name"
  }
  return $found
}

proc inst_point {inst} {
  return [list [[$inst getBBox] xMin] [[$inst getBBox] yMin]]
}

# The net that a chain of delay cells and buffers starts from, going back
# from a register's D pin
proc chain_start {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^(HB|BUF)} $master]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Spares
# A spare is free while every input is on its cluster's tie nets and its
# output drives nothing. take_spare hands out the free one of the kinds
# given nearest a point, and marks it used.
set used {}
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        return 0
      }
    } elseif {[$iterm getSigType] in {SIGNAL CLOCK}} {
      if {$net eq "NULL"} {
        return 0
      }
      if {![string match spare_c*_tie_*_net [$net getName]] && [[$iterm getMTerm] getName] ne "CLK"} {
        return 0
      }
    }
  }
  return 1
}

set spares {}
foreach inst [[block] getInsts] {
  if {[string match spare_c* [$inst getName]]} {
    lappend spares $inst
  }
}

set only_cluster ""
proc take_spare {kinds point {domain ""} {limit 1e18}} {
  global used spares only_cluster
  lassign $point x y
  set best ""
  set best_distance 1e18
  foreach inst $spares {
    set name [$inst getName]
    if {![regexp {^spare_c(\d+)_([a-z]+)_\d+$} $name -> cluster kind] || $kind ni $kinds || [lsearch -exact $used $name] >= 0} {
      continue
    }
    if {$only_cluster ne "" && $cluster != $only_cluster} {
      continue
    }
    if {$domain ne "" && ![regexp "(^|_)clknet_\\w*?_${domain}\$" [[[$inst findITerm CLK] getNet] getName]]} {
      continue
    }
    if {$domain eq "clk" && [string match *axi_clk [[[$inst findITerm CLK] getNet] getName]]} {
      continue
    }
    if {![spare_free $inst]} {
      continue
    }
    lassign [inst_point $inst] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$limit < 1e18 && ($best eq "" || $best_distance > $limit)} {
    return ""
  }
  if {$best eq ""} {
    fail "no free spare of [join $kinds {, }] near $point"
  }
  lappend used [$best getName]
  puts [format "eco2: %s from %.1f um" [$best getName] [expr {$best_distance / 1000.0}]]
  return $best
}

# The nearest cluster that still holds the given count of free cells of
# each group of kinds, so that the gates of one function sit together
proc nearest_cluster {point needs} {
  global used spares
  lassign $point x y
  foreach inst $spares {
    regexp {^spare_c(\d+)_([a-z]+)_\d+$} [$inst getName] -> cluster kind
    if {[lsearch -exact $used [$inst getName]] >= 0 || ![spare_free $inst]} {
      continue
    }
    dict incr free($cluster) $kind
    lassign [inst_point $inst] inst_x inst_y
    set here [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {![info exists distance($cluster)] || $here < $distance($cluster)} {
      set distance($cluster) $here
    }
  }
  set ranked {}
  foreach cluster [array names distance] {
    lappend ranked [list $cluster $distance($cluster)]
  }
  foreach entry [lsort -real -index 1 $ranked] {
    set cluster [lindex $entry 0]
    set enough 1
    foreach {kinds count} $needs {
      set have 0
      foreach kind $kinds {
        if {[dict exists $free($cluster) $kind]} {
          incr have [dict get $free($cluster) $kind]
        }
      }
      if {$have < $count} {
        set enough 0
      }
    }
    if {$enough} {
      return $cluster
    }
  }
  fail "no cluster holds $needs"
}

# Wiring
set new_nets {}
set changed_nets {}
proc new_net {name} {
  global new_nets
  set net [odb::dbNet_create [block] eco2_$name]
  lappend new_nets $net
  return $net
}

# Spares are dont_touch, so each is opened for its own wiring and closed
# again
proc attach {inst pin net} {
  global changed_nets
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend changed_nets $old
  }
  $iterm connect $net
  $inst setDoNotTouch $held
}

# A gate from spares: kind, a point near which it is taken, its output
# net's name, and its inputs as pin and net pairs. The nearest AOI22
# stands in for a NOR2 with its inputs joined in pairs, or for a NAND2
# with A1 and A2 and its B inputs left tied low.
proc gate {kind point name inputs} {
  set cell [take_spare [expr {$kind in {nor nand} ? [list $kind aoi] : $kind}] $point]
  set spare_kind [lindex [split [$cell getName] _] 2]
  if {$kind eq "nor" && $spare_kind eq "aoi"} {
    lassign $inputs pin_a net_a pin_b net_b
    set inputs [list A1 $net_a A2 $net_a B1 $net_b B2 $net_b]
  }
  if {$kind eq "nand" && $spare_kind eq "nand"} {
    lassign $inputs pin_a net_a pin_b net_b
    set inputs [list A $net_a B $net_b]
  }
  set output [new_net $name]
  foreach {pin net} $inputs {
    attach $cell $pin $net
  }
  attach $cell Y $output
  return $output
}

# Repeaters on a long new net: a spare buffer near each point every
# 100 um on the way from the driver's point to the load's, going across
# first and then along the strip
proc repeated {net from to name} {
  lassign $from x y
  lassign $to to_x to_y
  set points {}
  set step 100000
  while {abs($to_x - $x) + abs($to_y - $y) > $step} {
    set across [expr {min(abs($to_x - $x), $step)}]
    set x [expr {$x + ($to_x > $x ? $across : -$across)}]
    set along [expr {$step - $across}]
    set y [expr {$y + ($to_y > $y ? min($along, $to_y - $y) : -min($along, $y - $to_y))}]
    lappend points [list $x $y]
  }
  set index 0
  foreach point $points {
    set net [repeater $net $point ${name}_$index]
    incr index
  }
  return $net
}

# A strong spare buffer within 60 um of a point, else two inverters
proc repeater {net point name} {
  global used
  set buffer [take_spare buf $point "" 60000]
  if {$buffer ne ""} {
    set used [lrange $used 0 end-1]
    return [gate buf $point $name [list A $net]]
  }
  set inverted [gate inv $point ${name}_n [list A $net]]
  return [gate inv $point $name [list A $inverted]]
}

# Existing signals
set control_write_n [pin_net {u_axi_regs.control_write$_SDFF_PP0_} QN]
set control_write ""
foreach iterm [$control_write_n getITerms] {
  set master [[[$iterm getInst] getMaster] getName]
  if {![$iterm isOutputSignal] && [string match INV* $master]} {
    set control_write [[[$iterm getInst] findITerm Y] getNet]
    break
  }
}
if {$control_write eq ""} {
  fail "no inverter after control_write"
}
set not_in_reset [net _02509_]
set read_accept [net _05205_]
set control_read [net _05268_]
set north_point [inst_point [inst {u_axi_regs.control_write$_SDFF_PP0_}]]
set read_point [inst_point [inst {u_axi_regs.s_axi_rdata[4]$_DFFE_PP_}]]

global_route -start_incremental

# Registers and their next state, beside the AXI write registers
# The AOI22 takes ~control_write from the register's QN and control_write
# from a copy of its own, so that the QN net keeps its load.
set control_write_copy [gate inv $north_point control_write [list A $control_write_n]]
set in_reset [gate inv $north_point in_reset [list A $not_in_reset]]
foreach lane {0 1 2 3} {
  set bit [expr {4 + $lane}]
  set data_n [pin_net "u_axi_regs.write_data\[$bit\]\$_DFFE_PP_" QN]
  set write_point($lane) [inst_point [inst "u_axi_regs.write_data\[$bit\]\$_DFFE_PP_"]]
  set register($lane) [take_spare flop $write_point($lane) clk]
  set register_n($lane) [new_net lane_disable_n_$lane]
  attach $register($lane) QN $register_n($lane)
  set next($lane) [gate aoi $write_point($lane) lane_disable_next_$lane \
    [list A1 $control_write_copy A2 $data_n B1 $control_write_n B2 $register_n($lane)]]
  set next_n [gate inv $write_point($lane) lane_disable_next_n_$lane [list A $next($lane)]]
  set register_d [gate nor $write_point($lane) lane_disable_d_$lane [list A $in_reset B $next_n]]
  attach $register($lane) D $register_d
  set register_late_n [gate hold $write_point($lane) lane_disable_late_n_$lane [list A $register_n($lane)]]
  set register_true($lane) [gate inv $write_point($lane) lane_disable_$lane [list A $register_late_n]]
}

# Lane ready, at each lane's ingress
foreach lane {0 1 2 3} {
  set ready "g_port\[$lane\].u_ingress.key_ready\$_SDFF_PP0_"
  set ready_point [inst_point [inst $ready]]
  set next_driven [repeater $next($lane) $write_point($lane) lane_disable_next_${lane}_driven]
  set next_far [repeated $next_driven $write_point($lane) $ready_point lane_disable_next_${lane}_repeated]
  set ready_d [pin_net $ready D]
  set ready_d_n [gate inv $ready_point ready_d_n_$lane [list A $ready_d]]
  set ready_new [gate nor $ready_point ready_d_$lane [list A $ready_d_n B $next_far]]
  attach [inst $ready] D $ready_new
}

# Read data
# Each bit's multiplexer holds a product ~take & q (q through an inverter
# from the register's QN) beside products of take and the read value,
# whose inputs end the read path from the address ports. The register goes
# in through the hold product: ~take becomes ~take | p and q becomes
# q | (take & p), with p = CONTROL read & LANE_DISABLE[N], since a CONTROL
# read gives value 0 in these bits. The gates of a bit come from one
# cluster, and the register's value comes from a delay cell and an
# inverter beside it, the inverter driving the wire. With a second delay
# cell by the multiplexer they hold the register's path, a clk to axi_clk
# crossing, at FF.
set take_copy [gate buf $read_point read_take [list A $read_accept]]
foreach lane {0 1 2 3} {
  set bit [expr {4 + $lane}]
  set read "u_axi_regs.s_axi_rdata\[$bit\]\$_DFFE_PP_"
  set mux [[[chain_start [pin_net $read D]] getFirstOutput] getInst]
  set mux_point [inst_point $mux]
  set read_n [pin_net $read QN]
  set held_pins {}
  foreach iterm [$mux getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isOutputSignal]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match INV* [[[$driver getInst] getMaster] getName]] &&
        [[[$driver getInst] findITerm A] getNet] eq $read_n} {
      lappend held_pins [[$iterm getMTerm] getName]
    }
  }
  # The other input of the hold product (A1 of an AO32, C1 of an AO332)
  # carries ~take, through whatever buffers repair put on it
  set take_pins {}
  foreach iterm [$mux getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![$iterm isOutputSignal] && [$iterm getSigType] eq "SIGNAL" && $pin ni $held_pins &&
        [string index $pin 0] eq [string index [lindex $held_pins 0] 0]} {
      lappend take_pins $pin
    }
  }
  if {[llength $take_pins] != 1 || [llength $held_pins] == 0} {
    fail "bit $bit of read data: no hold product in [$mux getName]"
  }
  set only_cluster [nearest_cluster $mux_point {inv 3 {nand aoi} 4 hold 1}]
  set register_late [gate hold $mux_point lane_disable_later_$lane [list A $register_true($lane)]]
  set selected_n [gate nand $mux_point read_selected_n_$lane [list A1 $control_read A2 $register_late]]
  set take_n_new [gate nand $mux_point read_take_n_$lane [list A1 $take_copy A2 $selected_n]]
  set selected [gate inv $mux_point read_selected_$lane [list A $selected_n]]
  set taken_n [gate nand $mux_point read_taken_n_$lane [list A1 $take_copy A2 $selected]]
  set held_new [gate nand $mux_point read_held_$lane [list A1 $read_n A2 $taken_n]]
  # A cluster more than 15 um from the multiplexer is too far for an
  # AOI22 to keep the slew limit, so each of the two then gets a driver
  set cluster_point [inst_point [[$take_n_new getFirstOutput] getInst]]
  lassign $cluster_point cluster_x cluster_y
  lassign $mux_point mux_x mux_y
  if {abs($cluster_x - $mux_x) + abs($cluster_y - $mux_y) > 15000} {
    set take_n_new [repeater $take_n_new $cluster_point read_take_n_driven_$lane]
    set held_new [repeater $held_new $cluster_point read_held_driven_$lane]
  }
  attach $mux [lindex $take_pins 0] $take_n_new
  foreach pin $held_pins {
    attach $mux $pin $held_new
  }
  set only_cluster ""
}

puts "eco2: [llength $used] spares used, [llength $new_nets] new nets, [llength [lsort -unique $changed_nets]] nets changed"
set file [open $build_dir/eco2.spares w]
puts $file [join $used "\n"]
close $file

# Routing of the new and changed nets alone
foreach net [lsort -unique [concat $new_nets $changed_nets]] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $build_dir/eco2.drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1

save_stage eco2
write_def $build_dir/eco2.def
extract_routed
report_corner_timing eco2 none
