# One configuration serves both outline revisions: -D variant=north -D
# suffix=-north judges the north revision's layout, built from the same
# synthesized netlist into the level's -north folder.
include = ["signoff/lpm_leaf.limits.toml", "signoff/lpm_leaf.shared.toml"]
name = "lpm_leaf-$variant"
design = "designs/lpm_leaf.json"

[vars]
variant = "base"
suffix = ""

[files]
synth = "build/lpm_leaf/synth.v"
def = "build/lpm_leaf$suffix/final.def"
gds = "build/lpm_leaf$suffix/final.gds"

