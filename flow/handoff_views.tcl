# Hand-off views of the top from its routed database: the abstract, or the
# timing view of one corner, each in a session of its own

source [file join [file dirname [info script]] common.tcl]

set view $::env(VIEW)
set out_dir $::env(HANDOFF_OUT)
file mkdir $out_dir

# The database must give exactly the DEF that sign-off judged
proc check_database {} {
  global out_dir view
  set def $out_dir/$view.check.def
  write_def $def
  set digest [lindex [exec sha256sum $def] 0]
  file delete $def
  if {$digest ne $::env(HANDOFF_DEF_SHA256)} {
    fail "final.odb gives a DEF other than the one that sign-off judged"
  }
  puts "database: its DEF is the one that sign-off judged"
}

if {$view eq "abstract"} {
  load_stage final
  check_database
  set lef $out_dir/$level.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # The chip's NoC crosses the block in the M7 bands that the floorplan
  # kept free, but the abstract covers every used layer whole. Its M7
  # obstruction is cut down to the strips between the bands.
  set die [[block] getDieArea]
  set bands {}
  foreach obstruction [[block] getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
      lappend bands [list [$box xMin] [$box xMax]]
    }
  }
  if {[llength $bands] == 0} {
    fail "no NoC band on M7 in the database"
  }
  set strips {}
  set x [$die xMin]
  foreach band [lsort -integer -index 0 $bands] {
    lassign $band left right
    if {$left > $x} {
      lappend strips [format "     RECT  %s %s %s %s ;" [microns $x] [microns [$die yMin]] [microns $left] [microns [$die yMax]]]
    }
    set x [expr {max($x, $right)}]
  }
  if {$x < [$die xMax]} {
    lappend strips [format "     RECT  %s %s %s %s ;" [microns $x] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
  }
  set file [open $lef]
  set text [read $file]
  close $file
  set whole [format "    LAYER M7 ;\n     RECT  0 0 %s %s ;\n" [microns [$die xMax]] [microns [$die yMax]]]
  set at [string first $whole $text]
  if {$at < 0} {
    fail "the abstract has no whole-die M7 obstruction to cut"
  }
  set text [string replace $text $at [expr {$at + [string length $whole] - 1}] \
    "    LAYER M7 ;\n[join $strips "\n"]\n"]
  set file [open $lef w]
  puts -nonewline $file $text
  close $file
  puts "abstract: M7 obstructed in [llength $strips] strips between [llength $bands] NoC bands"
  exit
}

set corner [dict get {slow SS typical TT fast FF} $view]
load_stage final $corner
check_database

# The top's constraints set the port drivers for every other use, and a
# view would count the driver into every arc. They are left out while the
# constraints are read.
rename ::set_driving_cell ::handoff_set_driving_cell
proc ::set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints
rename ::set_driving_cell {}
rename ::handoff_set_driving_cell ::set_driving_cell

set_propagated_clock [all_clocks]

# The extraction's scratch files go to the hand-off's folder, not to the
# layout's
set build_dir $out_dir
extract_routed
write_timing_model -library_name ${level}_$view $out_dir/${level}_$view.lib
