# Modes, macros, port budgets and checks of the top, shared by the
# configurations of its releases. The partitions are those of the revision
# in $variant and of the release whose folders end in $partitions.

[[mode]]
name = "func"
sdc = ["constraints/sabzevar_lpm.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sabzevar_lpm.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "lpm_lane"
lef = "build/lpm_lane$partitions$suffix/lpm_lane.lef"
gds = "build/lpm_lane$partitions$suffix/final.gds"
report = "build/signoff/lpm_lane$partitions-$variant/report.json"
lib = { slow = "build/lpm_lane$partitions$suffix/lpm_lane_slow.lib", typical = "build/lpm_lane$partitions$suffix/lpm_lane_typical.lib", fast = "build/lpm_lane$partitions$suffix/lpm_lane_fast.lib" }

[[macro]]
name = "lpm_leaf"
lef = "build/lpm_leaf$partitions$suffix/lpm_leaf.lef"
gds = "build/lpm_leaf$partitions$suffix/final.gds"
report = "build/signoff/lpm_leaf$partitions-$variant/report.json"
lib = { slow = "build/lpm_leaf$partitions$suffix/lpm_leaf_slow.lib", typical = "build/lpm_leaf$partitions$suffix/lpm_leaf_typical.lib", fast = "build/lpm_leaf$partitions$suffix/lpm_leaf_fast.lib" }

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = ["rst_n", "axi_rst_n"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["key*"]
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["res*"]
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["s_axi_*"]
modes = ["shift"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement; the RTL ties scan_out low"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizer, so the tester drives the core reset from its port; the shift constraints time axi_rst_n as a synchronous input"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "the registers are 32-bit words, so the byte offset within a word is ignored, as the interface states"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "each reset port is synchronized on assertion and release by a two-flop chain in its own domain"

# Power from the workload run's steady traffic, without the table load
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
