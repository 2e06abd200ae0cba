# Release 1.5 of the top: release 1.4's patched netlist laid out anew on
# release 1.2's floorplan, on the 1.5 partitions and their runs, in either
# revision (-D variant=north -D suffix=-north)
include = ["signoff/sabzevar_lpm.limits.toml", "signoff/sabzevar_lpm.bumps-$variant.toml", "signoff/sabzevar_lpm.shared.toml", "signoff/sabzevar_lpm_r15.goals-$variant.toml"]
name = "sabzevar_lpm_r15-$variant"
design = "eco/sabzevar_lpm_eco2.json"

[vars]
variant = "base"
suffix = ""
partitions = "_r15"

[files]
synth = "build/sabzevar_lpm_eco2/synth.v"
def = "build/sabzevar_lpm_r15$suffix/final.def"
gds = "build/sabzevar_lpm_r15$suffix/final.gds"

# The chip's floorplan rests on the top's pins and outline, which the new
# layout keeps from release 1.4 of the same revision.
[frozen]
start = "build/sabzevar_lpm_eco2$suffix/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "new layout of the top under the chip's unchanged floorplan and pins"
