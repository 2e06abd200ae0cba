# Release 1.5 of the lane: a new tree, routing, hold repair and spares on
# release 1.0's placement, in either revision (-D variant=north -D
# suffix=-north)
include = ["signoff/lpm_lane.limits.toml", "signoff/lpm_lane.shared.toml", "signoff/lpm_lane_r15.goals-$variant.toml"]
name = "lpm_lane_r15-$variant"
design = "designs/lpm_lane.json"

[vars]
variant = "base"
suffix = ""

[files]
synth = "build/lpm_lane/synth.v"
def = "build/lpm_lane_r15$suffix/final.def"
gds = "build/lpm_lane_r15$suffix/final.gds"

# The top's floorplan of every release rests on the lane's abstract, so
# the new layout keeps release 1.3's ports, pins and outline.
[frozen]
start = "build/lpm_lane_r13$suffix/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "new layout of the partition under the top's unchanged floorplan"
