# Hold ECO on the routed database in scan shift, after the functional one

set eco_mode shift
source [file join [file dirname [info script]] eco.tcl]
