# Two-corner sessions for the stages after the tree: setup is judged at the
# slow corner and hold at the fast one, with the same database

# Options of the layout tool beyond OpenROAD's, where a level asks for them
set repair_hold_missed_only {}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}

# Hold repair on the ends that miss, or with narrow ends padded too
proc hold_options {} {
  global hold_missed_only repair_hold_missed_only
  return [expr {$hold_missed_only ? $repair_hold_missed_only : {}}]
}

proc load_stage_corners {stage} {
  global build_dir partition_views
  define_corners slow fast
  foreach {corner kit_corner} {slow SS fast FF} {
    foreach file [corner_libraries $kit_corner] {
      read_liberty -corner $corner $file
    }
    foreach partition $partition_views {
      read_liberty -corner $corner [level_dir $partition]/${partition}_$corner.lib
    }
  }
  read_db $build_dir/$stage.odb
}

# Constraints read again once the tree stands, so that the port budgets
# count from the tree's mean arrival at the port registers
proc read_constraints_after_tree {} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer M5
}

# Timing at both corners, with the estimate given
proc report_corner_timing {stage estimate} {
  global build_dir
  if {$estimate ne "none"} {
    estimate_parasitics $estimate
  }
  set report $build_dir/$stage.timing.rpt
  set file [open $report w]
  close $file
  foreach {corner check} {slow max fast min slow min fast max} {
    set path [lindex [find_timing_paths -path_delay $check -scenes $corner -sort_by_slack] 0]
    set wns [expr {$path eq "" ? 0.0 : [get_property $path slack]}]
    puts [format "timing %s %s %s: WNS %.1f ps" $stage $corner [dict get {max setup min hold} $check] $wns]
  }
  foreach check {max min} {
    puts [format "timing %s %s: TNS %.1f ps" $stage [dict get {max setup min hold} $check] \
      [expr {[sta::total_negative_slack_cmd $check] * 1e12}]]
  }
  report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -corner fast -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report
}

# Share of the logic cells in SLVT; taps and fillers are left out
proc slvt_share {} {
  set logic 0
  set slvt 0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] ||
        [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    }
    incr logic
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [expr {$logic ? double($slvt) / $logic : 0.0}]
}

# Every signal port on a buffer of its own, held from later repairs
# Setup repair can split a port's loads and leave gates on the port's net,
# which sign-off refuses, so an input port whose net reaches more than one
# buffer gets a new one in front of all its loads.
proc keep_port_buffers {} {
  set index 0
  foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 0} {
      continue
    }
    set master [[[lindex $loads 0] getInst] getMaster]
    set lone [expr {[llength $loads] == 1 && [regexp {^(BUF|HB)} [$master getName]]}]
    if {[$bterm getIoType] eq "INPUT" && !$lone && [llength [get_clocks -quiet [$bterm getName]]] == 0} {
      insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L \
        -buffer_name port_buffer_$index -net_name port_net_$index
      puts "ports: [$bterm getName] buffered again"
      incr index
    }
    $net setDoNotTouch 1
  }
}

# Delay cells for a delay, from a list of cells with the delay that each
# is taken to add, longest first: the shortest cell that covers what is
# left, else the longest and on
proc delay_chain {need cells} {
  set chain {}
  while {$need > 0} {
    set pick ""
    foreach {cell delay} $cells {
      if {$delay >= $need} {
        set pick $cell
        set step $delay
      }
    }
    if {$pick eq ""} {
      lassign [lrange $cells 0 1] pick step
    }
    lappend chain $pick
    set need [expr {$need - $step}]
  }
  return $chain
}
