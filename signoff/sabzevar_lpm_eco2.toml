# Release 1.4 (LANE_DISABLE) made with spare cells and wires alone on
# release 1.3's routed top of either revision (-D variant=north -D
# suffix=-north), on the 1.3 partitions and their runs
include = ["signoff/sabzevar_lpm.limits.toml", "signoff/sabzevar_lpm.bumps-$variant.toml", "signoff/sabzevar_lpm.shared.toml", "signoff/sabzevar_lpm_eco2.goals-$variant.toml"]
name = "sabzevar_lpm_eco2-$variant"
design = "eco/sabzevar_lpm_eco2.json"

[vars]
variant = "base"
suffix = ""
partitions = "_r13"

[files]
synth = "build/sabzevar_lpm_eco2/synth.v"
def = "build/sabzevar_lpm_eco2$suffix/final.def"
gds = "build/sabzevar_lpm_eco2$suffix/final.gds"

# The start is release 1.3's final DEF of the same revision. A metal-only
# change keeps every cell, fill included, where it was, and the clock
# tree as it was, since the spare flops already sit on its leaves. Netlist
# and logic are left out, since the change connects spares and rewires
# the nets that it touches.
[frozen]
start = "build/sabzevar_lpm_r13$suffix/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
reason = "a metal-only change: spare cells connected and the touched nets routed anew, with no cell added, removed, moved or resized"
