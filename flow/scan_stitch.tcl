# Scan chains stitched by location, one clock domain at a time. Each chain
# runs from its scan_in port through the flops in a serpentine order and
# ends on its scan_out port, in place of the tie that the RTL put there.

source [file join [file dirname [info script]] common.tcl]
load_stage global_place

# Clock port behind a clock pin, through clock gates and buffers
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
}

# Flops of each clock domain
set domains [dict create]
foreach inst [instances_of SDFH*] {
  set clock [clock_source [$inst findITerm CLK]]
  if {$clock eq ""} {
    fail "scan flop [inst_name $inst] has no clock port behind it"
  }
  dict lappend domains $clock $inst
}

# A synchronizer's first stage has its D on an input port; a chain must
# not end on it, because the tester would capture its metastable output.
proc first_sync_stage {inst} {
  set net [[$inst findITerm D] getNet]
  return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}

# Serpentine order: bands across the longer side of the die, the direction
# alternating from band to band
set die [[block] getDieArea]
set wide [expr {[$die dx] >= [$die dy]}]
set band [dbu $scan_band_width]
proc serpentine {flops} {
  global wide band
  set keyed {}
  foreach inst $flops {
    set box [$inst getBBox]
    set along [expr {$wide ? [$box xMin] : [$box yMin]}]
    set across [expr {$wide ? [$box yMin] : [$box xMin]}]
    set index [expr {$along / $band}]
    if {$index % 2} {
      set across [expr {-$across}]
    }
    lappend keyed [list $index $across $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    lappend ordered [lindex $entry 3]
  }
  return $ordered
}

proc port_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $bterm connect $net
  }
  return $net
}

# The RTL drives scan_out from a tie; its cells are removed
proc free_port_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      free_tie $input
    }
  }
}

proc free_tie {net} {
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      }
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

set db [ord::get_db]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set report [open $build_dir/scan_chains.rpt w]
foreach {chain clock} $scan_chains {
  set chains_of_clock [llength [lsearch -all -exact [dict values $scan_chains] $clock]]
  if {![dict exists $domains $clock]} {
    fail "no flop is clocked by $clock"
  }
  set flops [serpentine [dict get $domains $clock]]

  # Share of this chain among the chains of its clock
  set rank 0
  foreach {other other_clock} $scan_chains {
    if {$other == $chain} {
      break
    }
    if {$other_clock eq $clock} {
      incr rank
    }
  }
  set count [llength $flops]
  set first [expr {$rank * $count / $chains_of_clock}]
  set last [expr {($rank + 1) * $count / $chains_of_clock - 1}]
  set members [lrange $flops $first $last]
  if {[first_sync_stage [lindex $members end]]} {
    set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
  }
  if {[first_sync_stage [lindex $members end]]} {
    fail "chain $chain would end on a synchronizer's first stage"
  }

  # Stitch: scan_in, QN to SI flop by flop, a buffer onto scan_out
  set previous [port_net scan_in\[$chain\]]
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create [block] "scan_chain_${chain}_[inst_name $inst]"]
      [$inst findITerm QN] connect $output
    }
    set previous $output
  }
  set out_net [port_net scan_out\[$chain\]]
  free_port_net $out_net
  set buffer [odb::dbInst_create [block] $buffer_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  set box [[lindex $members end] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED

  puts $report "chain $chain clock $clock flops [llength $members] first [inst_name [lindex $members 0]] last [inst_name [lindex $members end]]"
  puts "scan: chain $chain on $clock, [llength $members] flops"
}
close $report
global_connect

# Every scan flop on a chain
foreach inst [instances_of SDFH*] {
  if {[[$inst findITerm SI] getNet] eq "NULL"} {
    fail "scan flop [inst_name $inst] is on no chain"
  }
}

read_constraints
check_constrained
check_supplies
report_stage_timing scan_stitch
save_stage scan_stitch

# Netlist for the equivalence check, without the taps, which have no logic
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $build_dir/scan_stitch.v
