# Hold cells of the top by the paths they serve: each chain of delay cells
# is followed to the register or port that it feeds, and the path that
# binds there at the fast corner names its launch

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set output $::env(HOLD_OUT)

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

foreach vt {LVT SLVT} {
  foreach group {AO_%s_FF_nldm_211120.lib.gz INVBUF_%s_FF_nldm_220122.lib.gz
                 OA_%s_FF_nldm_211120.lib.gz SIMPLE_%s_FF_nldm_211120.lib.gz
                 SEQ_%s_FF_nldm_220123.lib} {
    read_liberty [need $lib_dir/asap7sc7p5t_[format $group $vt]]
  }
}
foreach sram {fakeram_256x128 fakeram7_256x34} {
  read_liberty [need $lib_dir/$sram.lib]
}
foreach view $::env(HOLD_VIEWS) {
  read_liberty [need $view]
}
read_db [need $::env(HOLD_DB)]
set ::clock_tree_built 1
read_sdc [need $::env(HOLD_SDC)]
set_propagated_clock [all_clocks]
source [need $platform_dir/setRC.tcl]
estimate_parasitics -placement

# Groups of the top's logic, by instance name
proc path_group {name} {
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

proc is_hold_cell {inst} {
  return [regexp {^(hold\d+|port_hold_\d+|eco_\w+_hold_\d+|eco1_\w+_hold_\d+|clock_leaf_delay_\d+)$} [$inst getName]]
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
foreach inst [[ord::get_db_block] getInsts] {
  if {![is_hold_cell $inst]} {
    continue
  }
  set ends [chain_ends [[$inst findITerm Y] getNet]]
  if {[llength $ends] == 0} {
    fail "hold cell [$inst getName] feeds nothing"
  }
  dict incr cells [lindex [lsort $ends] 0]
}

set file [open $output w]
puts $file "end,cells,launch,launch_group,capture,capture_group,slack_ps"
dict for {end count} $cells {
  set pins [get_pins -quiet $end]
  if {[llength $pins] == 0} {
    set pins [get_ports -quiet $end]
  }
  if {[llength $pins] != 1} {
    fail "no pin or port named $end"
  }
  # A chain that ends at a gate is named by the register or port that the
  # gate's worst early path reaches
  set path [lindex [find_timing_paths -path_delay min -through $pins] 0]
  if {$path eq ""} {
    puts $file [format "%s,%d,none,untimed,%s,%s,0.0" $end $count $end [path_group $end]]
    continue
  }
  set launch [get_full_name [get_property $path startpoint]]
  set capture [get_full_name [get_property $path endpoint]]
  puts $file [format "%s,%d,%s,%s,%s,%s,%.1f" $end $count $launch [path_group $launch] $capture \
    [path_group $capture] [get_property $path slack]]
}
close $file
puts "hold paths: [dict size $cells] ends of [tcl::mathop::+ {*}[dict values $cells]] hold cells written to $output"
