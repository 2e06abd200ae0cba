# Modes, macros, port budgets and checks of the lane, shared by the configurations
# of its releases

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

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

[[timing.port]]
name = ["in_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.12]

[[timing.port]]
name = ["upd_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = ["stall"]
modes = ["func", "shift"]
input_ns = [0.0, 0.29]

[[timing.port]]
name = ["rst"]
modes = ["func"]
input_ns = [0.0, 0.38]

[[timing.port]]
name = ["rst"]
modes = ["shift"]
input_ns = [0.0, 4.4]

[[timing.port]]
name = ["out_*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.763]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.1]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 4.4]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.4]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement; the RTL ties scan_out low"

# Power from the workload run's steady traffic, without the table load
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[allow]]
what = "unread_input"
names = ["upd_index[9]", "upd_index[10]"]
reason = "the broadcast index is shared with the leaf; the lane's tables need nine bits"
