# Worst setup slack at the slow corner through every cell of a partition

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set output $::env(RECOVERY_OUT)

proc fail {message} {
  puts "recovery: FAIL: $message"
  exit 1
}

proc need {path} {
  if {![file isfile $path]} {
    fail "missing file $path"
  }
  return $path
}

# Slow corner libraries
foreach vt {LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                 OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib} {
    read_liberty [need $lib_dir/asap7sc7p5t_[format $group $vt]]
  }
}
foreach sram {fakeram_256x128 fakeram7_256x34} {
  read_liberty [need $lib_dir/$sram.lib]
}
read_db [need $::env(RECOVERY_DB)]

# Parasitics
# Extracted with coupling and the kit's via resistances, as the routed
# stages of the flow are, in a separate session on a DEF of the database.
set lefs {}
foreach lef {asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a
             fakeram_256x128 fakeram7_256x34} {
  lappend lefs [need $platform_dir/lef/$lef.lef]
}
# The derates apply early and late on the shared clock path too, and only
# on-chip-variation analysis takes that pessimism out again. It is set
# before the SPEF is read, so that early and late paths both see it.
set_operating_conditions -analysis_type on_chip_variation
set stem $output.extract
write_def $stem.def
file delete -force $stem.spef
if {[catch {exec env EXTRACT_LEFS=$lefs EXTRACT_DEF=$stem.def EXTRACT_SPEF=$stem.spef \
    $::env(RECOVERY_OPENROAD) -no_splash -no_init -threads 1 -exit [need $::env(RECOVERY_EXTRACT)] \
    > $stem.log 2>@1} message] || ![file isfile $stem.spef]} {
  fail "extraction failed, see $stem.log: $message"
}
read_spef $stem.spef
file delete $stem.def $stem.spef

# Constraints after the parasitics, since the port budgets count from the
# clock arrivals that the constraints measure when they are loaded
set ::clock_tree_built 1
read_sdc [need $::env(RECOVERY_SDC)]
set_propagated_clock [all_clocks]

# Session check against the sign-off figure
with_output_to_variable text {report_worst_slack -max -digits 3}
if {![regexp {worst slack max ([-0-9.]+)} $text -> worst]} {
  fail "no worst slack in: $text"
}
puts "recovery: worst setup slack $worst ps"

# Worst slack of the paths through each cell, over its signal pins
# A cell that no timed path passes (a spare, a tie) is written as untimed.
set file [open $output w]
puts $file "instance,master,slack_ps"
puts $file [format "#worst,,%.3f" $worst]
set count 0
set untimed 0
foreach cell [sta::network_leaf_instances] {
  if {[$cell liberty_cell] eq "NULL"} {
    continue
  }
  set master [get_property $cell ref_name]
  if {[string match fakeram* $master]} {
    continue
  }
  set slack ""
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {[get_property $pin direction] ni {input output}} {
      continue
    }
    set value [get_property $pin slack_max]
    if {$value eq "" || abs($value) > 1e20} {
      continue
    }
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  if {$slack eq ""} {
    set slack untimed
    incr untimed
  } else {
    set slack [format %.3f $slack]
  }
  puts $file "[string map {\\ {}} [get_full_name $cell]],$master,$slack"
  incr count
}
close $file
if {$count == 0} {
  fail "no cell with a timing view in [file tail $::env(RECOVERY_DB)]"
}
puts "recovery: $count cells written to $output, $untimed of them untimed"
