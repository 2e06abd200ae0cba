# One configuration serves both outline revisions: -D variant=north -D
# suffix=-north judges the north revision's layout, built from the same
# synthesized netlist into the level's -north folder.
include = ["signoff/lpm_lane.limits.toml", "signoff/lpm_lane.shared.toml"]
name = "lpm_lane-$variant"
design = "designs/lpm_lane.json"

[vars]
variant = "base"
suffix = ""

[files]
synth = "build/lpm_lane/synth.v"
def = "build/lpm_lane$suffix/final.def"
gds = "build/lpm_lane$suffix/final.gds"

