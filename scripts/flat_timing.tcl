# Flat timing of the top with the lanes and the leaf as their netlists

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set step $::env(FLAT_STEP)

proc fail {message} {
  puts "flat: FAIL: $message"
  exit 1
}

proc need {path {quiet 0}} {
  if {![file isfile $path]} {
    fail "missing file $path"
  }
  if {!$quiet} {
    puts "flat: reads $path"
  }
  return $path
}

# Libraries of one corner: SS, TT or FF. The SRAMs have a typical view only,
# which the constraints derate.
proc read_corner {corner} {
  global lib_dir
  foreach vt {LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
      read_liberty [need $lib_dir/asap7sc7p5t_[format $group $vt $corner] 1]
    }
  }
  foreach sram {fakeram_256x128 fakeram7_256x34} {
    read_liberty [need $lib_dir/$sram.lib 1]
  }
  puts "flat: $corner cell libraries (LVT, SLVT) and the SRAMs' typical views from $lib_dir"
}

# Parasitics of one level, extracted once it is routed and estimated from
# its placement before
if {$step eq "parasitics"} {
  set source $::env(FLAT_SOURCE)
  set spef $::env(FLAT_SPEF)
  read_corner SS
  if {$::env(LEVEL) eq "sabzevar_lpm"} {
    if {[llength $::env(FLAT_VIEWS)] == 0} {
      fail "no partition views given"
    }
    foreach view $::env(FLAT_VIEWS) {
      read_liberty [need $view]
    }
  }
  read_db [need $::env(FLAT_DB)]
  if {$source eq "routed"} {
    # The flow's extraction, with coupling and via resistance, in OpenROAD
    # on a DEF of the database
    set lefs {}
    foreach lef {asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a
                 fakeram_256x128 fakeram7_256x34} {
      lappend lefs [need $platform_dir/lef/$lef.lef 1]
    }
    if {$::env(LEVEL) eq "sabzevar_lpm"} {
      foreach view $::env(FLAT_VIEWS) {
        lappend lefs [need [regsub {_slow\.lib$} $view .lef]]
      }
    }
    write_def $spef.def
    file delete -force $spef
    if {[catch {exec env EXTRACT_LEFS=$lefs EXTRACT_DEF=$spef.def EXTRACT_SPEF=$spef \
        $::env(FLAT_OPENROAD) -no_splash -no_init -threads 1 -exit [need flow/extract.tcl] > $spef.log 2>@1} message]} {
      fail "extraction failed, see $spef.log: $message"
    }
    file delete $spef.def
    puts "flat: $::env(LEVEL) extracted from its routed layout into $spef"
  } elseif {$source eq "placed"} {
    source [need $platform_dir/setRC.tcl]
    estimate_parasitics -placement -spef_file $spef
    puts "flat: $::env(LEVEL) estimated from its placement into $spef"
  } else {
    fail "unknown parasitics source $source"
  }
  if {![file isfile $spef] || [file size $spef] == 0} {
    fail "no parasitics written to $spef"
  }
  exit 0
}

if {$step ni {reference timing}} {
  fail "unknown step $step"
}

# Timing of one corner in one mode
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set source $::env(FLAT_SOURCE)
set report $::env(FLAT_REPORT)
set lib_corner [dict get {slow SS typical TT fast FF} $corner]
read_corner $lib_corner

read_lef [need $platform_dir/lef/asap7_tech_1x_201209.lef 1]
read_lef [need $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef 1]
read_lef [need $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef 1]
foreach sram {fakeram_256x128 fakeram7_256x34} {
  read_lef [need $platform_dir/lef/$sram.lef 1]
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog [need $netlist]
}
link_design -hier sabzevar_lpm

# Parasitics, the top's own and each partition copy's
set instances {}
foreach {instance spef} $::env(FLAT_SPEFS) {
  if {$instance eq "-"} {
    read_spef [need $spef]
  } else {
    read_spef -path $instance [need $spef]
    lappend instances $instance
  }
}
puts "flat: parasitics of [join $instances {, }] read with -path, and the top's own"

# Constraints
# Once routed, the clocks are propagated through the trees of all levels and
# the port budgets count from the mean arrival that the helper finds. Placed
# netlists have no tree, so the clocks stay ideal there.
if {$source eq "routed"} {
  set ::clock_tree_built 1
  if {$step eq "timing"} {
    source [need $::env(FLAT_REFERENCE)]
    dict for {clock name} $::flat_port_reference {
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1} {
        fail "reference $name of $clock is not one pin"
      }
      dict set ::flat_port_reference $clock $pin
      puts "flat: $clock budgets count from $name"
    }
  }
}
read_sdc [need $::env(FLAT_SDC)]
if {$source eq "routed"} {
  set_propagated_clock [all_clocks]
}

# Port reference of the top alone
# Sign-off times the top with the partitions as views, so its port budgets
# count from the register nearest the mean arrival of the top's own
# registers. This step finds that register for each clock in the flat
# session, for the timing step to hand to the constraints.
if {$step eq "reference"} {
  set lines {}
  foreach clock {clk axi_clk} {
    set found [::clock_arrival::sinks $clock]
    if {[dict size $found] != 1} {
      fail "[dict size $found] corners of clock arrivals for $clock, wanted one"
    }
    set arrivals {}
    dict for {pin time} [lindex $found 1] {
      set name [get_full_name $pin]
      if {![string match {u_lane[0-3]/*} $name] && ![string match {u_leaf/*} $name]} {
        dict set arrivals $name $time
      }
    }
    if {[dict size $arrivals] == 0} {
      fail "no register of the top's own on $clock"
    }
    set mean [::clock_arrival::mean $arrivals]
    set best ""
    dict for {pin time} $arrivals {
      set off [expr {abs($time - $mean)}]
      if {$best eq "" || $off < $best_off || ($off == $best_off && $pin < $best)} {
        set best $pin
        set best_off $off
      }
    }
    puts [format "flat: %s reference %s, %d of the top's registers, mean %.1f ps, this one %.1f ps off" \
      $clock $best [dict size $arrivals] $mean $best_off]
    lappend lines [list dict set ::flat_port_reference $clock $best]
  }
  set file [open $::env(FLAT_REFERENCE) w]
  puts $file [join $lines \n]
  close $file
  exit 0
}

# Nets without parasitics are listed, such as unread SRAM outputs and ties
report_parasitic_annotation -report_unannotated > $report.annotation
set file [open $report.annotation]
set annotation [read $file]
close $file
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "no count in $report.annotation"
}
puts "flat: $unannotated drivers without parasitics, listed in $report.annotation"

# Timing
set setup_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold_wns [expr {[sta::worst_slack_cmd min] * 1e12}]
set hold_tns [expr {[sta::total_negative_slack_cmd min] * 1e12}]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_delay -min_delay -violators -digits 1 >> $report

set clocks [expr {$source eq "routed" ? "propagated" : "ideal, no tree yet"}]
puts [format "flat: %s %s, %s netlists, clocks %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps; paths in %s" \
  $corner $mode $source $clocks $setup_wns $setup_tns $hold_wns $hold_tns $report]
if {$setup_wns < 0 || $hold_wns < 0} {
  puts "flat: $corner $mode: FAIL: negative slack"
  exit 1
}
puts "flat: $corner $mode: PASS"
