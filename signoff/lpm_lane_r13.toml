# Release 1.3 of the lane: release 1.0's routed layout with spare cells,
# in either revision (-D variant=north -D suffix=-north)
include = ["signoff/lpm_lane.limits.toml", "signoff/lpm_lane.shared.toml", "signoff/lpm_lane_r13.goals-$variant.toml"]
name = "lpm_lane_r13-$variant"
design = "designs/lpm_lane.json"

[vars]
variant = "base"
suffix = ""

[files]
synth = "build/lpm_lane/synth.v"
def = "build/lpm_lane_r13$suffix/final.def"
gds = "build/lpm_lane_r13$suffix/final.gds"

# The spares and their tie cells go onto free sites of the routed layout,
# so every cell of release 1.0 keeps its place. Netlist, logic, clock tree
# and the base layers are left out, since the spares are new cells, their
# flops new clock sinks and their ties new nets.
[frozen]
start = "build/lpm_lane$suffix/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "spare cells and their ties on free sites of release 1.0's routed layout, with no cell moved or removed"
