# ECO 1 (release 1.1, MISS_NEXT_HOP) on the routed top of either revision:
# -D variant=north -D suffix=-north as for the top. The partitions are
# release 1.0's, with their runs.
include = ["signoff/sabzevar_lpm.limits.toml", "signoff/sabzevar_lpm.bumps-$variant.toml", "signoff/sabzevar_lpm.shared.toml"]
name = "sabzevar_lpm_eco1-$variant"
design = "eco/sabzevar_lpm_eco1.json"

[vars]
variant = "base"
suffix = ""
partitions = ""

[files]
synth = "build/sabzevar_lpm_eco1/synth.v"
def = "build/sabzevar_lpm_eco1$suffix/final.def"
gds = "build/sabzevar_lpm_eco1$suffix/final.gds"

# The start is release 1.0's final database as its final stage wrote it
# out in DEF, since the sign-off's own OpenROAD does not read the layout
# tool's database format. Netlist, logic and clock_tree are left out, since the change adds
# registers, gates and connections. base_layers is left out, since new
# cells need new wires down to M1 and new cells in the rows.
[frozen]
start = "build/sabzevar_lpm$suffix/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "a functional change: new registers, gates and connections, placed in the free rows and routed, with no cell of release 1.0 moved or removed"

# Targets of the change. The patched synthesis has 8,707 cells against
# release 1.0's 8,224, so it adds 483; the ECO may add twice that (966),
# hold and repair cells included, and moves no cell.
[[goal]]
figure = "cells_added"
max = 966

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
