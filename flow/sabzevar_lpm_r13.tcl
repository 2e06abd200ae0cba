# Release 1.3 of the top: release 1.2's settings, with spare cells on its routed layout

source [file join $flow_dir sabzevar_lpm_r12.tcl]
set final_from spares
