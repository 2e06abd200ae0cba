# Shared set-up of every layout stage

set flow_dir [file normalize [file dirname [info script]]]
set level $::env(LEVEL)
set build_root $::env(BUILD_ROOT)
set build_dir $::env(BUILD_DIR)
set north [expr {[info exists ::env(NORTH)] && $::env(NORTH) eq "1"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM

set_thread_count $::env(THREADS)

source $flow_dir/$level.tcl

# A later release of a level keeps the level's settings and changes some
if {[info exists ::env(RELEASE_SETTINGS)] && $::env(RELEASE_SETTINGS) ne ""} {
  source $::env(RELEASE_SETTINGS)
}

# Kit views
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set sram_masters {fakeram_256x128 fakeram7_256x34}

# Library files of one corner: SS, TT or FF. The SRAMs have a typical view
# only, which the constraints derate.
proc corner_libraries {corner} {
  global lib_dir
  set files {}
  foreach vt {LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
      lappend files $lib_dir/asap7sc7p5t_[format $group $vt $corner]
    }
  }
  foreach sram $::sram_masters {
    lappend files $lib_dir/$sram.lib
  }
  return $files
}

# Build folder of a level in the revision being built
proc level_dir {name} {
  global build_root north
  return $build_root/$name[expr {$north ? "-north" : ""}]
}

# Liberty of the corner, with the hardened partitions' views at the top
proc read_libraries {{corner SS}} {
  global partition_views
  foreach file [corner_libraries $corner] {
    read_liberty $file
  }
  set view_corner [dict get {SS slow TT typical FF fast} $corner]
  foreach partition $partition_views {
    read_liberty [level_dir $partition]/${partition}_$view_corner.lib
  }
}

proc read_views {} {
  global tech_lef cell_lefs lef_dir sram_masters partition_views
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach sram $sram_masters {
    read_lef $lef_dir/$sram.lef
  }
  foreach partition $partition_views {
    read_lef [level_dir $partition]/$partition.lef
  }
}

# A later stage starts from the database of the stage before it
proc load_stage {stage {corner SS}} {
  global build_dir
  read_libraries $corner
  read_db $build_dir/$stage.odb
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
}

# The functional constraints, read so that a pattern that matches nothing
# stops the stage
proc read_constraints {} {
  global platform_dir
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::sdc_checked_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      check_sdc_patterns COMMAND $args
      return [::sdc_checked_COMMAND {*}$args]
    }]
  }
  read_sdc $::env(FUNC_SDC)
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command {}
    rename ::sdc_checked_$command ::$command
  }
  source $platform_dir/setRC.tcl
}

proc check_sdc_patterns {command arguments} {
  set patterns {}
  set options {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    if {$word in {-of_objects -filter -hsc -regexp_separator}} {
      if {$word eq "-of_objects"} {
        return
      }
      lappend options $word [lindex $arguments [incr i]]
    } elseif {[string match -* $word]} {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  foreach pattern $patterns {
    if {[llength [::sdc_checked_$command -quiet {*}$options $pattern]] == 0} {
      fail "constraint $command $pattern matches nothing"
    }
  }
}

# Placement-time timing at the slow corner
proc report_stage_timing {stage} {
  global build_dir
  estimate_parasitics -placement
  set report $build_dir/$stage.timing.rpt
  report_worst_slack -max > $report
  report_tns -max >> $report
  report_worst_slack -min >> $report
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report
  set wns [expr {[sta::worst_slack_cmd max] * 1e12}]
  set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
  puts [format "timing %s: WNS %.1f ps, TNS %.1f ps" $stage $wns $tns]
}

proc block {} {
  return [ord::get_db_block]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

# Instances whose master name matches a pattern
proc instances_of {pattern} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

# Grid snapping in microns
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc master_width {inst} {
  return [microns [[$inst getMaster] getWidth]]
}

proc master_height {inst} {
  return [microns [[$inst getMaster] getHeight]]
}

# Stack of partitions at the top, shared by the floorplans of all levels
set partition_channel 14.0
set partition_channel_north 10.0
set north_share 0.08
set north_max_utilization 0.56

# Instance name as written in the RTL's hierarchy, without the escapes of
# the flat netlist
proc inst_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Every macro placed and fixed, inside the core, on the grid, apart from
# the others
proc check_macros {} {
  set boxes {}
  set core [[block] getCoreArea]
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [inst_name $inst]
    if {![$inst isFixed]} {
      fail "macro $name is not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    if {[$box xMin] % 1 != 0 || [$box yMin] % 1 != 0} {
      fail "macro $name is off the manufacturing grid"
    }
    foreach {other x0 y0 x1 y1} $boxes {
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        fail "macro $name overlaps $other"
      }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  puts "macros: [expr {[llength $boxes] / 5}] placed legally"
}

# Every supply pin of every instance on its net
proc check_supplies {} {
  set open 0
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type eq "POWER" || $type eq "GROUND"} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
          incr open
          if {$open <= 10} {
            puts "unconnected supply: [inst_name $inst]/[[$iterm getMTerm] getName]"
          }
        }
      }
    }
  }
  if {$open > 0} {
    fail "$open supply pins are not connected"
  }
  puts "supplies: every supply pin connected"
}

# Every endpoint constrained and every register clocked; endpoints that
# match one of the patterns given are let through
proc check_constrained {{let_through {}}} {
  global build_dir
  set report $build_dir/check_setup.rpt
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file
  set findings {}
  set passed 0
  set bounded 0
  foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string match "Warning: There are * unconstrained endpoints." $line]} {
      continue
    }
    set open 0
    foreach pattern $let_through {
      if {[string match $pattern $line]} {
        set open 1
      }
    }
    if {$open} {
      incr passed
    } elseif {[bounded_endpoint $line]} {
      incr bounded
    } else {
      lappend findings $line
    }
  }
  if {[llength $findings] > 0} {
    puts [join [lrange $findings 0 19] "\n"]
    fail "check_setup: [llength $findings] findings, such as unconstrained endpoints or unclocked registers"
  }
  puts "constraints: every endpoint constrained, $bounded by a path delay alone ($passed let through as $let_through)"
}

# check_setup also lists an endpoint whose only bound is a set_max_delay
# from an unclocked input, such as a reset synchronizer's first stage
proc bounded_endpoint {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    return 0
  }
  set slack [get_property $pin slack_max]
  return [expr {[string is double -strict $slack] && abs($slack) < 1e20}]
}

# Routed parasitics
# The layout tool's own extraction leaves out coupling capacitance and via
# resistance, and read the top's clock trunks up to 22 ps faster than
# sign-off, which hid hold misses and port-register skew from the ECO.
# OpenROAD extracts the database as it stands, and the session reads the
# result for both corners, which share one set of rules.
proc extract_routed {} {
  global build_dir tech_lef cell_lefs lef_dir sram_masters partition_views
  set lefs [list $tech_lef {*}$cell_lefs]
  foreach sram $sram_masters {
    lappend lefs $lef_dir/$sram.lef
  }
  foreach partition $partition_views {
    lappend lefs [level_dir $partition]/$partition.lef
  }
  set stem $build_dir/extract_[pid]
  write_def $stem.def
  file delete -force $stem.spef
  if {[catch {exec env EXTRACT_LEFS=$lefs EXTRACT_DEF=$stem.def EXTRACT_SPEF=$stem.spef \
      $::env(OPENROAD) -no_splash -no_init -threads 1 -exit $::flow_dir/extract.tcl > $stem.log 2>@1} message] ||
      ![file isfile $stem.spef]} {
    fail "extraction failed, see $stem.log: $message"
  }
  read_spef $stem.spef
  file delete $stem.def $stem.spef $stem.log
}
