# Release 1.3 of the top: release 1.2's routed layout with spare cells, on
# the 1.3 partitions, in either revision (-D variant=north -D suffix=-north)
include = ["signoff/sabzevar_lpm.limits.toml", "signoff/sabzevar_lpm.bumps-$variant.toml", "signoff/sabzevar_lpm.shared.toml", "signoff/sabzevar_lpm_r13.goals-$variant.toml"]
name = "sabzevar_lpm_r13-$variant"
design = "eco/sabzevar_lpm_eco1.json"

[vars]
variant = "base"
suffix = ""
partitions = "_r13"

[files]
synth = "build/sabzevar_lpm_eco1/synth.v"
def = "build/sabzevar_lpm_r13$suffix/final.def"
gds = "build/sabzevar_lpm_r13$suffix/final.gds"

# The spares and their tie cells go onto free sites of release 1.2's routed
# layout, so every cell of it keeps its place. Netlist, logic, clock tree
# and the base layers are left out, since the spares are new cells, their
# flops new clock sinks and their ties new nets.
[frozen]
start = "build/sabzevar_lpm_r12$suffix/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "spare cells and their ties on free sites of release 1.2's routed layout, with no cell moved or removed"
