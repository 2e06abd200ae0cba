# One configuration serves both outline revisions: -D variant=north -D
# suffix=-north judges the north revision's layout, built from the same
# synthesized netlist into the level's -north folder.
include = ["signoff/sabzevar_lpm.limits.toml", "signoff/sabzevar_lpm.bumps-$variant.toml", "signoff/sabzevar_lpm.shared.toml"]
name = "sabzevar_lpm-$variant"
design = "design.json"

[vars]
variant = "base"
suffix = ""
partitions = ""

[files]
synth = "build/sabzevar_lpm/synth.v"
def = "build/sabzevar_lpm$suffix/final.def"
gds = "build/sabzevar_lpm$suffix/final.gds"
