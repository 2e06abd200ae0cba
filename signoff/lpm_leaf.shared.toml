# Modes, macros, port budgets and checks of the leaf, shared by the configurations
# of its releases

[[mode]]
name = "func"
sdc = ["constraints/lpm_leaf.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpm_leaf.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

# The lanes' base memories, which the top's testbench needs around the leaf
[[macro]]
name = "fakeram7_256x34"

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

[[timing.port]]
name = ["req_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.19]

[[timing.port]]
name = ["stall*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.663]

[[timing.port]]
name = ["upd_table*", "upd_index*", "upd_data*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = ["upd_done"]
modes = ["func", "shift"]
output_ns = [0.0, 0.663]

[[timing.port]]
name = ["rsp_valid*", "rsp_hit*", "rsp_nexthop*", "rsp_tag*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.763]

[[timing.port]]
name = ["rsp_credit*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.12]

[[timing.port]]
name = ["conflict*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.663]

[[timing.port]]
name = ["rst"]
modes = ["func"]
input_ns = [0.0, 0.38]

[[timing.port]]
name = ["rst"]
modes = ["shift"]
input_ns = [0.0, 4.4]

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
