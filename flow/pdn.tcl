# Power grid

source [file join [file dirname [info script]] common.tcl]
load_stage floorplan

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# A strap that grazes an SRAM's edge leaves too little of an M4 bar for a
# via; the warning would repeat for every bar
suppress_message PDN 110

source $flow_dir/grid_$grid_kind.tcl
pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage pdn
