# gatesyn tools/synth.tcl TOP OUT SDC THREADS [box=MODULE] [boxlib=LIB]
#   [gate=CELL] [gate_except=PATTERN] FILES...

lassign $argv top out sdc threads
set boxes {}
set box_libs {}
set files {}
set gate {}
set gate_except {}
foreach word [lrange $argv 4 end] {
  if {[string match box=* $word]} {
    lappend boxes [string range $word 4 end]
  } elseif {[string match gate=* $word]} {
    set gate [string range $word 5 end]
  } elseif {[string match gate_except=* $word]} {
    lappend gate_except [string range $word 12 end]
  } elseif {[string match boxlib=* $word]} {
    lappend box_libs [string range $word 7 end]
  } else {
    lappend files $word
  }
}

set_thread_count $threads

# Libraries
# tools.mk gives them in order: LVT first, so that flops and ties are LVT,
# SLVT logic only where it asks for it, and the macros last, since the first
# library sets the units.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $box_libs {
  read_liberty $lib
}

# Cells left out
# Scan flops come from the layout's scan step and clock gates from the
# RTL's own wrapper, and DFFHQx4 has no scan twin. The design has no
# latches and no falling-edge or asynchronous flops. The fractional drives
# crowd the pins, as in the platform's own list.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG*
  DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
}
# A level that asks for clock gates gets them from its registers' enables,
# with the one cell named, except on the registers named
if {$gate ne ""} {
  unset_dont_use $gate
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Registers
# Every register of the RTL keeps its own flop with its own polarity, so
# that sign-off's register-by-register check against the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
# Assertions are left out. gatesyn would otherwise take them as facts and
# simplify the logic around them, and the netlist would then differ from
# the RTL in states that only the assertions rule out.
set read_options [list -top $top -ignore_assertions]
foreach box $boxes {
  lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$files
read_sdc -read_dir /opt/signoff $sdc

if {$gate ne ""} {
  set gating [list -cells $gate -min_bits 4]
  if {[llength $gate_except] > 0} {
    lappend gating -except $gate_except
  }
  set_clock_gating {*}$gating
}
synthesize -stages $out/stages

report_results > $out/results.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/synth.v
report_cell_usage -flat > $out/cells.txt
