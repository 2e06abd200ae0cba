# Slew at every pin of a level's clock trees, in one corner and one mode

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set level $::env(LEVEL)
set corner $::env(SLEW_CORNER)
set mode $::env(SLEW_MODE)
set source $::env(SLEW_SOURCE)
set report $::env(SLEW_REPORT)

# The sign-off's limit on clock pins at the typical corner for ASAP7, in ps
set typical_pin_limit 60.0

proc fail {message} {
  global corner mode level
  puts "clock slew $level $corner $mode: FAIL: $message"
  exit 1
}

proc need {path {quiet 0}} {
  if {![file isfile $path]} {
    fail "missing file $path"
  }
  if {!$quiet} {
    puts "slew: reads $path"
  }
  return $path
}

# Libraries of the corner, with the partitions' views at the top
set lib_corner [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                 OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib} {
    read_liberty [need $lib_dir/asap7sc7p5t_[format $group $vt $lib_corner] 1]
  }
}
foreach sram {fakeram_256x128 fakeram7_256x34} {
  read_liberty [need $lib_dir/$sram.lib 1]
}
puts "slew: $lib_corner cell libraries (LVT, SLVT) and the SRAMs' typical views from $lib_dir"
if {$level eq "sabzevar_lpm"} {
  if {[llength $::env(SLEW_VIEWS)] == 0} {
    fail "no partition views given"
  }
  foreach view $::env(SLEW_VIEWS) {
    read_liberty [need $view]
  }
}
read_db [need $::env(SLEW_DB)]

# Parasitics
if {$source eq "routed"} {
  extract_parasitics -for_timing -ext_model_file [need $platform_dir/rcx_patterns.rules]
  puts "slew: parasitics extracted from the routed layout"
} else {
  source [need $platform_dir/setRC.tcl]
  estimate_parasitics -placement
  puts "slew: parasitics estimated from the placement, which has no clock tree yet"
}

# Constraints
# Every set_max_transition is noted as the SDC is read, with its arguments
# evaluated, so that a clock-path limit is known whatever form it takes.
set transition_limits {}
rename ::set_max_transition ::sdc_set_max_transition
proc ::set_max_transition {args} {
  lappend ::transition_limits $args
  return [::sdc_set_max_transition {*}$args]
}
set ::clock_tree_built [expr {$source eq "routed"}]
read_sdc [need $::env(SLEW_SDC)]
rename ::set_max_transition {}
rename ::sdc_set_max_transition ::set_max_transition
set_propagated_clock [all_clocks]

# Clock-path limits of the SDC, in ps by clock
set clock_limits {}
foreach arguments $transition_limits {
  set value {}
  set objects {}
  set clock_path 0
  foreach word $arguments {
    if {$word eq "-clock_path"} {
      set clock_path 1
    } elseif {$word in {-data_path -rise -fall}} {
      continue
    } elseif {$value eq "" && [string is double -strict $word]} {
      set value $word
    } else {
      set objects $word
    }
  }
  if {$value eq "" || $objects eq ""} {
    fail "set_max_transition $arguments is not understood"
  }
  if {!$clock_path} {
    continue
  }
  foreach clock [get_clocks -quiet $objects] {
    set name [get_name $clock]
    if {![dict exists $clock_limits $name] || $value < [dict get $clock_limits $name]} {
      dict set clock_limits $name $value
    }
  }
}

# Tree pins of each clock, from its source through every cell whose output
# is on the clock network; a pin fed by two clocks takes both
set tree {}
set sinks {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pending [get_nets -quiet -of_objects [get_property $clock sources]]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      dict lappend tree [get_full_name $pin] $name
      set outputs [get_pins -quiet -of_objects [$pin instance] -filter "direction == output"]
      set onward 0
      foreach output $outputs {
        if {[sta::is_clock $output]} {
          set onward 1
          dict lappend tree [get_full_name $output] $name
          lappend pending {*}[get_nets -quiet -of_objects $output]
        }
      }
      if {!$onward} {
        dict set sinks [get_full_name $pin] 1
      }
    }
  }
}
if {[dict size $sinks] == 0} {
  fail "no clock pin found behind [join [lmap clock [all_clocks] {get_name $clock}] {, }]"
}

# Slew of every tree pin, the worse of rise and fall
set file [open $report w]
puts $file "Pin Clocks Slew_ps"
set worst_pin {}
set worst 0.0
set worst_sink_pin {}
set worst_sink 0.0
set over {}
foreach name [dict keys $tree] {
  set pin [get_pins $name]
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  set clocks [lsort -unique [dict get $tree $name]]
  puts $file [format "%s %s %.1f" $name [join $clocks ,] $slew]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
  if {[dict exists $sinks $name] && $slew > $worst_sink} {
    set worst_sink $slew
    set worst_sink_pin $name
  }
  foreach clock $clocks {
    if {[dict exists $clock_limits $clock] && $slew > [dict get $clock_limits $clock]} {
      lappend over [list $slew [format "%s %.1f ps over the SDC's %s ps on %s" $name $slew [dict get $clock_limits $clock] $clock]]
    }
  }
  if {$corner eq "typical" && [dict exists $sinks $name] && $slew > $typical_pin_limit} {
    lappend over [list $slew [format "%s %.1f ps over the sign-off's %.0f ps at typical" $name $slew $typical_pin_limit]]
  }
}
close $file

# Liberty's limits and the SDC's general ones, as the timer reports them
set violators $report.violators
report_check_types -max_slew -violators -no_line_splits -digits 1 > $violators
set file [open $violators]
set lines [split [read $file] "\n"]
close $file
set listed 0
foreach line $lines {
  set line [string trim $line]
  if {$line eq "" || $line eq "max slew" || [string match "Pin *Limit*Slew*Slack" $line] || [regexp {^-+$} $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\(VIOLATED\)$} $line -> name limit slew slack]} {
    fail "unparsed line in $violators: $line"
  }
  incr listed
  if {[dict exists $tree $name]} {
    lappend over [list $slew "$name $slew ps over its limit of $limit ps"]
  }
}

set limits [expr {[dict size $clock_limits] ? $clock_limits : "none"}]
puts [format "slew: %s %s %s, %s layout: %d tree pins, %d clock pins; worst %.1f ps at %s; worst clock pin %.1f ps at %s" \
  $level $corner $mode $source [dict size $tree] [dict size $sinks] $worst $worst_pin $worst_sink $worst_sink_pin]
puts "slew: SDC clock-path limits (ps): $limits; Liberty and SDC slew violators anywhere: $listed; list in $report"
if {[llength $over] > 0} {
  foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
    puts "slew: [lindex $entry 1]"
  }
  set pins [lsort -unique [lmap entry $over {lindex [lindex $entry 1] 0}]]
  fail "[llength $pins] clock-tree pins over a limit"
}
puts "clock slew $level $corner $mode: PASS"
