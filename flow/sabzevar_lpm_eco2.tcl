# Release 1.4 of the top: release 1.3's settings, with LANE_DISABLE made on its routed layout

source [file join $flow_dir sabzevar_lpm_r13.tcl]
set final_from eco2
