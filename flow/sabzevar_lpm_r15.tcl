# Top level, release 1.5: release 1.2's settings, on the 1.5 partitions,
# with spares on the routed database of the hold repair

source [file join $flow_dir sabzevar_lpm_r12.tcl]

# Hold
# The delay that every load of a net lacks goes once at its driver, and
# slew and load are repaired after each insertion, as in the partitions
set eco_shared_nets 1
set eco_repair_design 1

# Spares
set final_from spares
set spares_start eco_shift
