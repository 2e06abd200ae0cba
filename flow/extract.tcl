# Parasitics of a routed database with coupling and via resistance, for the
# stages that judge timing on the routed layout

foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Via resistances of the kit's RC settings, given there in kilo-ohms
set file [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
set settings [read $file]
close $file
set vias 0
foreach {line layer kilo_ohms} [regexp -all -inline -line {^set_layer_rc -via (V\d) -resistance (\S+)} $settings] {
  [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilo_ohms * 1000.0}]
  incr vias
}
if {$vias == 0} {
  puts "Error: no via resistance in the kit's RC settings"
  exit 1
}

define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
