# A try of release 1.5's leaf with clock gates from synthesis: release
# 1.5's settings, and sink clusters of up to 24 within 60 um, so that fewer
# leaf buffers drive the registers and gates
source [file join [file dirname [info script]] r15.tcl]
set_cts_config -sink_clustering_size 24 -sink_clustering_max_diameter 60
