include = "signoff/lpm_leaf.limits.toml"
design = "designs/lpm_leaf.json"

[files]
synth = "build/lpm_leaf/synth.v"
def = "build/lpm_leaf/final.def"
gds = "build/lpm_leaf/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lpm_leaf.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpm_leaf.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement; the RTL ties scan_out low"
