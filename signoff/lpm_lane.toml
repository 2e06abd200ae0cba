include = "signoff/lpm_lane.limits.toml"
design = "designs/lpm_lane.json"

[files]
synth = "build/lpm_lane/synth.v"
def = "build/lpm_lane/final.def"
gds = "build/lpm_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lpm_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpm_lane.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x34"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement; the RTL ties scan_out low"
