# Scan flops: every plain flop becomes its scan twin, with scan_en on SE.
# SDFH has the same QN and D as DFFHQN, so the functional netlist is
# unchanged. SI stays open until the chains are stitched after placement.
# The twin has more pins, which swapMaster refuses, so each flop is made
# anew under its own name.

source [file join [file dirname [info script]] common.tcl]
load_stage taps

set db [ord::get_db]
set scan_enable [[[block] findBTerm scan_en] getNet]
set swapped 0
set refused {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      fail "[inst_name $inst]: $name has no scan twin"
    }
    set inst_name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create [block] $scan_master $inst_name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
    lappend refused "[inst_name $inst] ($name)"
  }
}
if {[llength $refused] > 0} {
  fail "[llength $refused] sequential cells can't take scan: [lrange $refused 0 9]"
}
global_connect
puts "scan: $swapped flops swapped to scan flops"

save_stage scan_swap
