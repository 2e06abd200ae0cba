# Hold cells by the paths they serve: each chain of delay cells is followed
# to the register, macro pin or port that it feeds, and the path that binds
# there names its launch

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set output $::env(HOLD_OUT)
set corner fast
if {[info exists ::env(HOLD_CORNER)] && $::env(HOLD_CORNER) ne ""} {
  set corner $::env(HOLD_CORNER)
}

proc fail {message} {
  puts "hold paths: FAIL: $message"
  exit 1
}

proc need {path} {
  if {![file isfile $path]} {
    fail "missing file $path"
  }
  return $path
}

if {![dict exists {slow SS fast FF} $corner]} {
  fail "unknown corner $corner"
}
set lib_corner [dict get {slow SS fast FF} $corner]
foreach vt {LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                 OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib} {
    read_liberty [need $lib_dir/asap7sc7p5t_[format $group $vt $lib_corner]]
  }
}
foreach sram {fakeram_256x128 fakeram7_256x34} {
  read_liberty [need $lib_dir/$sram.lib]
}
foreach view $::env(HOLD_VIEWS) {
  read_liberty [need $view]
}
read_db [need $::env(HOLD_DB)]

# A partition is timed without views, the top only with them
set partitions 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in {lpm_lane lpm_leaf}} {
    incr partitions
  }
}
if {$partitions > 0 && [llength $::env(HOLD_VIEWS)] == 0} {
  fail "the layout holds $partitions partitions and no partition views were given"
}
set top [expr {$partitions > 0}]

set ::clock_tree_built 1
read_sdc [need $::env(HOLD_SDC)]
set_propagated_clock [all_clocks]

# Parasitics
# The routed source extracts the layout as the routed stages do, with
# coupling and the kit's via resistances.
source [need $platform_dir/setRC.tcl]
set source estimate
if {[info exists ::env(HOLD_SOURCE)] && $::env(HOLD_SOURCE) ne ""} {
  set source $::env(HOLD_SOURCE)
}
switch $source {
  estimate {
    estimate_parasitics -placement
  }
  routed {
    set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
      $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef $platform_dir/lef/fakeram_256x128.lef \
      $platform_dir/lef/fakeram7_256x34.lef {*}$::env(HOLD_LEFS)]
    set stem $output.extract
    write_def $stem.def
    file delete -force $stem.spef
    if {[catch {exec env EXTRACT_LEFS=$lefs EXTRACT_DEF=$stem.def EXTRACT_SPEF=$stem.spef \
        $::env(HOLD_OPENROAD) -no_splash -no_init -threads 1 -exit [need $::env(HOLD_EXTRACT)] \
        > $stem.log 2>@1} message] || ![file isfile $stem.spef]} {
      fail "extraction failed, see $stem.log: $message"
    }
    read_spef $stem.spef
    file delete $stem.def $stem.spef
  }
  default {
    fail "unknown parasitics source $source"
  }
}

# Groups of the top's logic, by instance name
proc top_group {name} {
  foreach {pattern group} {*u_egress* egress *u_ingress* ingress *u_axi_regs* axi_regs
                           *u_update_engine* update_engine *u_counters* counters
                           *reset* resets u_lane* lane u_leaf* leaf} {
    if {[string match $pattern $name]} {
      return $group
    }
  }
  foreach {pattern group} {key* key_ports res* result_ports s_axi* axi_ports scan* scan_ports} {
    if {[string match $pattern $name]} {
      return $group
    }
  }
  return other
}

# Groups of a partition: ports by their prefix, instances by their RTL unit
# (u_level2, or u_buffer for g_lane[1].u_buffer), the level's own logic as
# other
proc partition_group {name} {
  if {[string first / $name] < 0} {
    regexp {^([a-z]+)} $name -> prefix
    return ${prefix}_ports
  }
  set first [lindex [split $name ./] 0]
  if {[regexp {^g_\w+\[\d+\]\.(u_\w+)} $name -> unit]} {
    return $unit
  }
  if {[regexp {^(g_\w+)\[\d+\]} $first -> unit] || [regexp {^(u_\w+)$} $first -> unit]} {
    return $unit
  }
  return other
}

proc path_group {name} {
  global top
  return [expr {$top ? [top_group $name] : [partition_group $name]}]
}

# Kind of a path in the partition, by its capture pin first
proc path_class {launch capture} {
  if {[string first / $capture] < 0} {
    return output_ports
  }
  set cell [get_cells -of_objects [get_pins $capture]]
  if {[string match fakeram* [get_property [get_lib_cells -of_objects $cell] name]]} {
    switch -glob [file tail $capture] {
      wd_in* {return sram_data}
      addr_in* {return sram_address}
      ce_in - we_in {return sram_enable}
    }
    return other
  }
  if {[string first / $launch] < 0} {
    return port_inputs
  }
  return register
}

proc is_hold_name {name} {
  return [regexp {^(hold\d+|port_hold_\d+|eco_\w+_hold_\d+|eco1_\w+_hold_\d+|clock_leaf_delay_\d+)$} $name]
}

proc is_hold_cell {inst} {
  return [is_hold_name [$inst getName]]
}

# Loads of a net behind any further hold cells
proc chain_ends {net} {
  set ends {}
  foreach bterm [$net getBTerms] {
    lappend ends [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_hold_cell $inst]} {
      lappend ends {*}[chain_ends [[$inst findITerm Y] getNet]]
    } else {
      lappend ends "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $ends
}

# Cells of each end: a cell counts once, for the first end it reaches
set cells [dict create]
set hold_total 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![is_hold_cell $inst]} {
    continue
  }
  incr hold_total
  set ends [chain_ends [[$inst findITerm Y] getNet]]
  if {[llength $ends] == 0} {
    fail "hold cell [$inst getName] feeds nothing"
  }
  dict incr cells [lindex [lsort $ends] 0]
}
if {$hold_total == 0} {
  fail "no hold cell found in [[ord::get_db_block] getName]"
}

# Walk up from an end through hold cells and buffers to the net where the
# launch fans out, listing the hold cells passed
proc driving_net {end} {
  set block [ord::get_db_block]
  if {[string first / $end] < 0} {
    set net [[$block findBTerm $end] getNet]
  } else {
    set inst [$block findInst [file dirname $end]]
    set net [[$inst findITerm [file tail $end]] getNet]
  }
  set chain {}
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[is_hold_cell $driver]} {
      lappend chain [$driver getName]
    } elseif {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return [list [$net getName] $chain]
}

# Early clock arrival of a launching pin
proc early_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return $early
}

proc clock_pin {cell} {
  foreach name {CLK clk} {
    set pin [get_pins -quiet [get_full_name $cell]/$name]
    if {[llength $pin] == 1} {
      return $pin
    }
  }
  fail "no clock pin on [get_full_name $cell]"
}

# Port inputs count from the register that the budgets refer to
set reference [lindex [at_mean_arrival clk] 3]
if {$reference eq ""} {
  fail "no reference register of the port budgets"
}

# Path of each end with the hold cells in place
proc end_path {end} {
  set pins [get_pins -quiet $end]
  if {[llength $pins] == 0} {
    set pins [get_ports -quiet $end]
  }
  if {[llength $pins] != 1} {
    fail "no pin or port named $end"
  }
  return [lindex [find_timing_paths -path_delay min -through $pins] 0]
}

# Terms of the hold check of a path: hold time, uncertainty less the
# pessimism removed, both clocks and the launch's own delay
proc check_terms {path} {
  global reference
  set launch [get_full_name [get_property $path startpoint]]
  set points [get_property $path points]
  if {[string first / $launch] < 0} {
    set launch_pin $reference
  } else {
    set launch_pin [clock_pin [get_cells -of_objects [get_property [lindex $points 0] pin]]]
  }
  set launch_clock [early_arrival $launch_pin]
  set capture_clock [expr {[$path target_clk_delay] * 1e12}]
  set margin [expr {[$path margin] * 1e12}]
  set uncertainty [expr {[$path data_required_time] * 1e12 - $capture_clock - $margin}]
  set launch_delay [expr {[$path data_arrival_time] * 1e12 - $launch_clock}]
  return [list [expr {[$path slack] * 1e12}] $margin $uncertainty $capture_clock $launch_clock $launch_delay \
    [get_full_name $launch_pin]]
}

# Ends with the hold cells in place
set records [dict create]
dict for {end count} $cells {
  lassign [driving_net $end] launch_net chain
  set path [end_path $end]
  if {$path eq ""} {
    dict set records $end [list $count none untimed $end [path_group $end] 0.0 other [llength $chain] {} {} \
      $launch_net [join $chain " "]]
    continue
  }
  set launch [get_full_name [get_property $path startpoint]]
  set capture [get_full_name [get_property $path endpoint]]

  # Delay of the hold cells on the path: their own arcs and the wires
  # between two of them
  set hold_delay 0.0
  set previous ""
  set previous_time 0.0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set time [get_property $point arrival]
    set name [get_full_name $pin]
    if {$previous ne "" && [string first / $name] > 0 && [is_hold_name [file dirname $name]]} {
      set previous_name [get_full_name $previous]
      if {[get_property $pin direction] eq "output"
          || ([string first / $previous_name] > 0 && [is_hold_name [file dirname $previous_name]])} {
        set hold_delay [expr {$hold_delay + $time - $previous_time}]
      }
    }
    set previous $pin
    set previous_time $time
  }
  set capture_pin ""
  if {[string first / $capture] > 0} {
    set capture_pin [get_full_name [clock_pin [get_cells -of_objects [get_property $path endpoint]]]]
  }
  dict set records $end [list $count $launch [path_group $launch] $capture [path_group $capture] \
    [expr {[$path slack] * 1e12}] [path_class $launch $capture] [llength $chain] $hold_delay $capture_pin \
    $launch_net [join $chain " "]]
}

# Hold cells taken out in this session alone: the loads of each cell go
# back onto its input net. The layout is timed again on the placement
# estimate, since the merged nets have no routed parasitics. Delayed clock
# leaves stay, as they are part of the tree.
set block [ord::get_db_block]
set removed {}
foreach inst [$block getInsts] {
  if {[is_hold_cell $inst] && ![string match clock_leaf_delay_* [$inst getName]]} {
    lappend removed $inst
  }
}
foreach inst $removed {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  foreach bterm [$output_net getBTerms] {
    $bterm disconnect
    $bterm connect $input_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}
estimate_parasitics -placement

set file [open $output w]
puts $file [join {end cells launch launch_group capture capture_group slack_ps path_class hold_cells hold_delay_ps
  required_ps hold_time_ps uncertainty_ps capture_clock_ps launch_clock_ps launch_delay_ps capture_clock_pin
  launch_clock_pin launch_net chain} ,]
dict for {end record} $records {
  lassign $record count launch launch_group capture capture_group slack class hold_cells hold_delay capture_pin \
    launch_net chain
  set path [end_path $end]
  if {$launch eq "none" || $path eq ""} {
    puts $file [format "%s,%d,%s,%s,%s,%s,%.1f,%s,%d,,,,,,,,,,%s,%s" $end $count $launch $launch_group $capture \
      $capture_group $slack $class $hold_cells $launch_net $chain]
    continue
  }
  lassign [check_terms $path] bare_slack margin uncertainty capture_clock launch_clock launch_delay launch_pin
  puts $file [format "%s,%d,%s,%s,%s,%s,%.1f,%s,%d,%.2f,%.2f,%.2f,%.2f,%.2f,%.2f,%.2f,%s,%s,%s,%s" \
    $end $count $launch $launch_group $capture $capture_group $slack $class $hold_cells $hold_delay \
    [expr {-$bare_slack}] $margin $uncertainty $capture_clock $launch_clock $launch_delay $capture_pin $launch_pin \
    $launch_net $chain]
}
close $file
puts "hold paths: [dict size $cells] ends of [tcl::mathop::+ {*}[dict values $cells]] hold cells written to $output ($source parasitics, $corner corner)"
