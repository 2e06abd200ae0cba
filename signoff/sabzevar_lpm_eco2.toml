# ECO 2 (release 1.4, LANE_DISABLE) on the routed top of either revision:
# -D variant=north -D suffix=-north as for the top. The partitions are
# release 1.0's, with their runs.
include = ["signoff/sabzevar_lpm.limits.toml", "signoff/sabzevar_lpm.bumps-$variant.toml", "signoff/sabzevar_lpm.shared.toml"]
name = "sabzevar_lpm_eco2-$variant"
design = "eco/sabzevar_lpm_eco2.json"

[vars]
variant = "base"
suffix = ""

[files]
synth = "build/sabzevar_lpm_eco2/synth.v"
def = "build/sabzevar_lpm_eco2$suffix/final.def"
gds = "build/sabzevar_lpm_eco2$suffix/final.gds"
