# Release 1.2: a new layout of the top of either revision from the patched
# synthesis (release 1.1's function), on release 1.0's partitions, with
# their runs. -D variant=north -D suffix=-north as for the top.
include = ["signoff/sabzevar_lpm.limits.toml", "signoff/sabzevar_lpm.bumps-$variant.toml", "signoff/sabzevar_lpm.shared.toml", "signoff/sabzevar_lpm_r12.goals-$variant.toml"]
name = "sabzevar_lpm_r12-$variant"
design = "eco/sabzevar_lpm_eco1.json"

[vars]
variant = "base"
suffix = ""
partitions = ""

[files]
synth = "build/sabzevar_lpm_eco1/synth.v"
def = "build/sabzevar_lpm_r12$suffix/final.def"
gds = "build/sabzevar_lpm_r12$suffix/final.gds"

# The start is release 1.1's final database of the same revision as it
# wrote it out in DEF. Placement, netlist, logic, clock tree and the lower
# layers are left out, since the top is placed, given its trees and routed
# anew from the patched synthesis.
[frozen]
start = "build/sabzevar_lpm_eco1$suffix/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a new layout of the top from the same function: its cells are placed, its clock trees built and its nets routed anew, and only the outline, ports and pins stay as release 1.1 has them"
