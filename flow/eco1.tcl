# ECO 1 (release 1.1): MISS_NEXT_HOP on the routed top of one revision.
# The start is release 1.0's final database of the revision that NORTH
# names; the result goes to this ECO's own folder, where eco1_hold.tcl and
# eco1_final.tcl take it on.

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl

# Release 1.0's final database, read from its folder
set eco_dir $build_dir
set build_dir [level_dir sabzevar_lpm]
load_stage_corners final
set build_dir $eco_dir
read_constraints_after_tree
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set start_cells [llength [[block] getInsts]]
set fillers [instances_of FILLER*]
puts "eco1: start with $start_cells cells, [llength $fillers] of them fillers"

# Objects of the netlist
proc inst {name} {
  set found [[block] findInst [escaped $name]]
  if {$found eq "NULL"} {
    fail "no instance $name"
  }
  return $found
}

proc pin_net {inst_name pin} {
  set iterm [[inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "no net on $inst_name/$pin"
  }
  return [$iterm getNet]
}

# Synthesis keeps every register's polarity on a flop with QN alone, so D
# takes the next value and QN gives the value inverted.
proc register_n {name} {
  return [pin_net $name QN]
}

# An input port's net inside the block, behind its port buffers
proc port_net {name} {
  set net [[[block] findBTerm $name] getNet]
  while {1} {
    set loads [lsearch -all -inline -not [$net getITerms] [$net getFirstOutput]]
    if {[llength $loads] != 1} {
      return $net
    }
    set cell [[lindex $loads 0] getInst]
    if {![regexp {^(input|port_buffer_)} [$cell getName]]} {
      return $net
    }
    set net [[$cell findITerm Y] getNet]
  }
}

# Register names as the netlist writes them, with escaped bit brackets
proc escaped {name} {
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

proc location {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc centroid {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    lassign $point x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $points]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# New cells, each placed at a point that legalization starts from
set new_cells {}
set new_nets {}
set changed_nets {}

proc new_net {name} {
  global new_nets
  set net [odb::dbNet_create [block] $name]
  lappend new_nets $net
  return $net
}

# Gates are named eco1_NAME, registers as synthesis names them
proc new_cell {master name point connections} {
  global new_cells
  set library_cell [[ord::get_db] findMaster $master]
  if {$library_cell eq "NULL"} {
    fail "no master $master"
  }
  if {![string match u_* $name]} {
    set name eco1_$name
  }
  set cell [odb::dbInst_create [block] $library_cell [escaped $name]]
  lassign $point x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  foreach {pin net} $connections {
    [$cell findITerm $pin] connect $net
  }
  lappend new_cells $cell
  return $cell
}

proc output_net {cell} {
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
}

# A gate with a new output net
proc gate {master name point args} {
  set net [new_net eco1_${name}_net]
  new_cell $master $name $point [concat $args [list Y $net]]
  return $net
}

# Moves the D input of a register onto a new net, and returns the old one
proc take_input {register_name pin} {
  global changed_nets
  set iterm [[inst $register_name] findITerm $pin]
  set net [$iterm getNet]
  $iterm disconnect
  lappend changed_nets $net
  return $net
}

proc inst_point {name} {
  return [[inst $name] getLocation]
}

# The clock leaf of the flop nearest a point, in the clock domain given
proc nearest_clock_net {point clock} {
  lassign $point x y
  set best ""
  set best_distance 1e18
  foreach cell [[block] getInsts] {
    if {![string match SDFH* [[$cell getMaster] getName]] || [string match eco1_* [$cell getName]]} {
      continue
    }
    set net [[$cell findITerm CLK] getNet]
    if {$net eq "NULL" || ![string match clknet_leaf_* [$net getName]]} {
      continue
    }
    set axi [string match *_axi_clk [$net getName]]
    if {$axi != ($clock eq "axi_clk")} {
      continue
    }
    lassign [$cell getLocation] cell_x cell_y
    set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  if {$best eq ""} {
    fail "no $clock leaf near $point"
  }
  return $best
}

foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
remove_fillers
set start_insts [[block] getInsts]

# Resets
# Each domain's reset is its register or the scan-mode bypass, made again
# here from the register's inverted output
set core_reset u_core_reset.rst_q\$_DFF_P_
set axi_reset u_axi_reset.rst_q\$_DFF_P_
set core_bypass_n [gate INVx1_ASAP7_75t_L core_bypass_n [inst_point $core_reset] \
  A [pin_net u_core_reset.u_bypass Y]]
set axi_bypass_n [gate INVx1_ASAP7_75t_L axi_bypass_n [inst_point $axi_reset] \
  A [pin_net u_axi_reset.u_bypass Y]]
set core_rst [gate NAND2x1_ASAP7_75t_L core_rst [inst_point $core_reset] \
  A [register_n $core_reset] B $core_bypass_n]

# Write decode: execute & write_word == 0x005 & ~core_rst & ~axi_rst
proc word_n {bit} {
  return [register_n u_axi_regs.write_word\[$bit\]\$_DFFE_PP_]
}
set write_point [inst_point u_axi_regs.write_word\[0\]\$_DFFE_PP_]
set word_low_a [gate AND4x1_ASAP7_75t_L word_low_a $write_point \
  A [word_n 1] B [word_n 3] C [word_n 4] D [word_n 5]]
set word_low_b [gate AND4x1_ASAP7_75t_L word_low_b $write_point \
  A [word_n 6] B [word_n 7] C [word_n 8] D [word_n 9]]
set not_held [gate OR4x1_ASAP7_75t_L not_held $write_point \
  A [register_n u_axi_regs.aw_held\$_SDFF_PP0_] B [register_n u_axi_regs.w_held\$_SDFF_PP0_] \
  C [word_n 0] D [word_n 2]]
set idle [gate AND2x2_ASAP7_75t_L idle $write_point \
  A [register_n u_axi_regs.command_wait\$_SDFFE_PP0P_] B [register_n u_axi_regs.s_axi_bvalid\$_SDFFE_PP0P_]]
set resets_off [gate AND4x1_ASAP7_75t_L resets_off $write_point \
  A [register_n $core_reset] B $core_bypass_n C [register_n $axi_reset] D $axi_bypass_n]
set write_free [gate AND4x1_ASAP7_75t_L write_free $write_point \
  A $word_low_a B $word_low_b C $idle D $resets_off]
set write_free_n [gate INVx1_ASAP7_75t_L write_free_n $write_point A $write_free]
set write_miss_n [gate OR2x2_ASAP7_75t_L write_miss_n $write_point A $not_held B $write_free_n]

# Write response: OKAY for MISS_NEXT_HOP outside a core reset, where 1.0
# answered SLVERR, and unless the AXI reset acts at the same edge
set response_okay [gate NOR3x1_ASAP7_75t_L response_okay $write_point \
  A $write_miss_n B [register_n u_axi_reset.sync_q\[1\]\$_DFF_P_] C [pin_net u_axi_reset.u_bypass Y]]
set response_okay_n [gate INVx1_ASAP7_75t_L response_okay_n $write_point A $response_okay]
set bresp_name u_axi_regs.s_axi_bresp\[1\]\$_DFFE_PP_
set bresp_old [take_input $bresp_name D]
set bresp_new [gate AND2x2_ASAP7_75t_L bresp [inst_point $bresp_name] A $bresp_old B $response_okay_n]
[[inst $bresp_name] findITerm D] connect $bresp_new

# Byte levels miss_write[1:0], to the core
set miss_write {}
set miss_write_n {}
foreach byte {0 1} {
  set name u_axi_regs.miss_write\[$byte\]\$_SDFF_PP0_
  set strobe_n [register_n u_axi_regs.write_strobe\[$byte\]\$_DFFE_PP_]
  set data [gate NOR2x1_ASAP7_75t_L miss_write_d$byte $write_point A $write_miss_n B $strobe_n]
  set level_n [new_net eco1_miss_write_n${byte}_net]
  new_cell SDFHx1_ASAP7_75t_L $name $write_point [list D $data QN $level_n]
  lappend miss_write_n $level_n
}

# Read select: ar_take & araddr == 0x014
proc address_bit {bit} {
  return [port_net s_axi_araddr\[$bit\]]
}
set read_point [inst_point u_axi_regs.s_axi_rresp\[1\]\$_DFFE_PP_]
set address_high_a [gate OR4x1_ASAP7_75t_L address_high_a $read_point \
  A [address_bit 3] B [address_bit 5] C [address_bit 6] D [address_bit 7]]
set address_high_b [gate OR4x1_ASAP7_75t_L address_high_b $read_point \
  A [address_bit 8] B [address_bit 9] C [address_bit 10] D [address_bit 11]]
set address_free [gate NOR2x1_ASAP7_75t_L address_free $read_point A $address_high_a B $address_high_b]
set read_address [gate AND4x1_ASAP7_75t_L read_address $read_point \
  A [port_net s_axi_arvalid] B [address_bit 2] C [address_bit 4] D $address_free]
set read_address_n [gate INVx1_ASAP7_75t_L read_address_n $read_point A $read_address]
set read_miss [gate NOR2x1_ASAP7_75t_L read_miss $read_point \
  A $read_address_n B [register_n u_axi_regs.s_axi_arready\$_SDFF_PP0_]]
set read_miss_n [gate INVx1_ASAP7_75t_L read_miss_n $read_point A $read_miss]

# Read response: OKAY where 1.0 answered SLVERR
set rresp_name u_axi_regs.s_axi_rresp\[1\]\$_DFFE_PP_
set rresp_old [take_input $rresp_name D]
set rresp_new [gate AND2x2_ASAP7_75t_L rresp $read_point A $rresp_old B $read_miss_n]
[[inst $rresp_name] findITerm D] connect $rresp_new

# Egress: a miss takes the register's next hop on arrival. Every load of a
# leaf next-hop pin moves behind a multiplexer.
set lane_points {}
set leaf_nexthop {}
for {set lane 0} {$lane < 4} {incr lane} {
  set hit [pin_net u_leaf rsp_hit\[$lane\]]
  set points {}
  for {set bit 0} {$bit < 16} {incr bit} {
    set net [pin_net u_leaf rsp_nexthop\[[expr {16 * $lane + $bit}]\]]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set point [centroid [lmap iterm $loads {location $iterm}]]
    lappend points $point
    dict set leaf_nexthop $lane $bit [list $net $loads $point]
  }

  # The leaf's hit pin keeps one new load, a buffer for the sixteen
  set hit_buffered [gate BUFx4_ASAP7_75t_L hit_$lane [centroid $points] A $hit]
  set hit_n [gate INVx2_ASAP7_75t_L hit_n_$lane [centroid $points] A $hit_buffered]
  dict set lane_points $lane [list $hit_buffered $hit_n]
}

# MISS_NEXT_HOP: byte enables and the 16 register bits, each placed
# between its write-data and read-data registers in the AXI corner. The
# register's own outputs are new nets, which the repair below buffers on
# their long way to the egress at the east edge; the nets that were there
# before get only near loads.
set miss_write_p {}
foreach byte {0 1} {
  lappend miss_write_p [gate INVx2_ASAP7_75t_L miss_write_$byte $read_point A [lindex $miss_write_n $byte]]
}
set miss_nexthop {}
for {set bit 0} {$bit < 16} {incr bit} {
  set byte [expr {$bit / 8}]
  set rdata_name u_axi_regs.s_axi_rdata\[$bit\]\$_DFFE_PP_
  set data_name u_axi_regs.write_data\[$bit\]\$_DFFE_PP_
  set point [centroid [list [inst_point $rdata_name] [inst_point $data_name]]]
  set name u_update_engine.miss_nexthop\[$bit\]\$_SDFFE_PP0P_
  set value_n [new_net eco1_miss_nexthop_n${bit}_net]
  set next_n [gate AO22x1_ASAP7_75t_L miss_next_n_$bit $point \
    A1 [lindex $miss_write_p $byte] A2 [register_n $data_name] B1 [lindex $miss_write_n $byte] B2 $value_n]
  set d [gate NOR2x1_ASAP7_75t_L miss_d_$bit $point A $core_rst B $next_n]
  new_cell SDFHx2_ASAP7_75t_L $name $point [list D $d QN $value_n]
  set value [gate INVx2_ASAP7_75t_L miss_nexthop_$bit $point A $value_n]
  lappend miss_nexthop $value

  # readback into the read-data register
  set rdata_old [take_input $rdata_name D]
  set rdata_new [gate AO21x1_ASAP7_75t_L rdata_$bit [inst_point $rdata_name] \
    A1 $read_miss A2 $value B $rdata_old]
  [[inst $rdata_name] findITerm D] connect $rdata_new
}

# The multiplexers: hit ? leaf next hop : MISS_NEXT_HOP
for {set lane 0} {$lane < 4} {incr lane} {
  lassign [dict get $lane_points $lane] hit hit_n
  for {set bit 0} {$bit < 16} {incr bit} {
    lassign [dict get $leaf_nexthop $lane $bit] net loads point
    set muxed [new_net eco1_nexthop_${lane}_${bit}_net]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $muxed
    }
    lappend changed_nets $net
    new_cell AO22x1_ASAP7_75t_L nexthop_${lane}_$bit $point \
      [list A1 $net A2 $hit B1 [lindex $miss_nexthop $bit] B2 $hit_n Y $muxed]
  }
}

# Clocks
# Each new register hangs on the leaf of the nearest register of its
# clock. The clock tree's balance is judged again at sign-off.
foreach {pattern clock} {u_update_engine.miss_nexthop* clk u_axi_regs.miss_write* axi_clk} {
  foreach cell $new_cells {
    if {![string match $pattern [$cell getName]]} {
      continue
    }
    set net [nearest_clock_net [$cell getLocation] $clock]
    [$cell findITerm CLK] connect $net
    lappend changed_nets $net
  }
}

# Scan
# The new registers join the top's chains next to the chain register
# nearest to them: the core's register bits chain 10 and the AXI levels
# chain 11. Both ends of each chain stay where they were.

# The scan input that a net reaches through buffers alone
proc next_scan_input {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set cell [$iterm getInst]
      set master [[$cell getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend nets [[$cell findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] > 1} {
    fail "[$net getName] reaches [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

proc chain_members {chain} {
  set members {}
  set iterm [next_scan_input [port_net scan_in\[$chain\]]]
  while {$iterm ne ""} {
    set cell [$iterm getInst]
    lappend members $cell
    set iterm [next_scan_input [[$cell findITerm QN] getNet]]
  }
  return $members
}

foreach {chain pattern} {10 u_update_engine.miss_nexthop* 11 u_axi_regs.miss_write*} {
  set registers {}
  foreach cell $new_cells {
    if {[string match $pattern [$cell getName]]} {
      lappend registers $cell
    }
  }
  set members [chain_members $chain]
  set point [centroid [lmap cell $registers {$cell getLocation}]]
  set nearest ""
  set best 1e18
  foreach cell [lrange $members 0 end-1] {
    lassign [$cell getLocation] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$distance < $best} {
      set best $distance
      set nearest $cell
    }
  }
  set next [next_scan_input [[$nearest findITerm QN] getNet]]

  # The chain's scan enable takes one new load, a buffer for the registers
  set enable [gate BUFx4_ASAP7_75t_L scan_enable_$chain $point A [[$nearest findITerm SE] getNet]]
  set previous [$next getNet]
  lappend changed_nets $previous
  $next disconnect
  foreach cell $registers {
    [$cell findITerm SE] connect $enable
    [$cell findITerm SI] connect $previous
    set previous [[$cell findITerm QN] getNet]
  }
  $next connect $previous
  puts "eco1: chain $chain, [llength $members] registers, gains [llength $registers] after [$nearest getName]"
}

# Every cell that was there before is held in place from here on, since
# inserting a buffer can push its neighbours aside
set held {}
foreach cell $start_insts {
  if {[$cell getPlacementStatus] eq "PLACED"} {
    $cell setPlacementStatus LOCKED
    lappend held $cell
  }
}

# Repair of the new nets alone
# Slew and load repair may change only new cells and nets, so everything
# that was there before is held for it. Setup is judged on the routed
# wires in the hold stage, since the estimate reads the routed design's
# old nets far worse than their extraction.
set old_nets {}
foreach net [[block] getNets] {
  if {[lsearch -exact $new_nets $net] < 0} {
    lappend old_nets $net
  }
}
foreach cell $start_insts {
  $cell setDoNotTouch 1
}
foreach net $old_nets {
  $net setDoNotTouch 1
}
# Strong buffers only, and no delay cells: the register's outputs cross
# the die to the far lane's egress within one clk cycle, and a chain of
# small ones took half of it.
estimate_parasitics -placement
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* BUFx2_* BUFx3_* BUFx4_* BUFx4f_*}
set_dont_use $repair_dont_use
repair_design
unset_dont_use $repair_dont_use
foreach cell $start_insts {
  $cell setDoNotTouch 0
}
foreach net $old_nets {
  $net setDoNotTouch 0
}

# Legalization of the new cells alone
detailed_placement
foreach cell $held {
  $cell setPlacementStatus PLACED
}
check_placement -verbose
set added [expr {[llength [[block] getInsts]] - [llength $start_insts]}]
puts "eco1: $added cells added, [llength $new_cells] of them by hand, [llength [lsort -unique $changed_nets]] nets changed"

# Routing of the new and changed nets
set start_nets [lsort -unique $old_nets]
foreach net [[block] getNets] {
  if {[lsearch -exact -sorted $start_nets $net] < 0} {
    lappend new_nets $net
  }
}
foreach net [lsort -unique [concat $new_nets $changed_nets]] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $build_dir/eco1.drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1

# The new cells, for the hold stages to find the ends that the change touched
set file [open $build_dir/eco1.cells w]
set start_cells [lsort $start_insts]
foreach cell [[block] getInsts] {
  if {[lsearch -exact -sorted $start_cells $cell] < 0 && ![string match FILLER* [[$cell getMaster] getName]]} {
    puts $file [$cell getName]
  }
}
close $file

extract_routed
report_corner_timing eco1 none
save_stage eco1
