# A try of release 1.5's leaf with clock gates from synthesis, not a
# release configuration: make r15-gds-lpm_leaf R15_LEAF_GATES=all (or idle)
# lays it out, and this file judges it as release 1.5's leaf is judged,
# with -D gates=all or -D gates=idle, -D tree=_wide for a try with
# R15_LEAF_TREE=wide (and -D variant=north -D suffix=-north for the north
# revision)
include = ["signoff/lpm_leaf.limits.toml", "signoff/lpm_leaf.shared.toml", "signoff/lpm_leaf_r15.goals-$variant.toml"]
name = "lpm_leaf_r15_gates_$gates$tree-$variant"
design = "designs/lpm_leaf.json"

[vars]
variant = "base"
suffix = ""
gates = "all"
tree = ""

[files]
synth = "build/lpm_leaf_gates_$gates/netlist.v"
def = "build/lpm_leaf_r15_gates_$gates$tree$suffix/final.def"
gds = "build/lpm_leaf_r15_gates_$gates$tree$suffix/final.gds"

# The top's floorplan of every release rests on the leaf's abstract, so
# the try keeps release 1.3's ports, pins and outline.
[frozen]
start = "build/lpm_leaf_r13$suffix/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "new layout of the partition under the top's unchanged floorplan"
