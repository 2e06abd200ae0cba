# Sabzevar-LPM top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 20000

[timing]
max_delay_ns = 0.943

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.886
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["key*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["res*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

[limits]
ir_drop_pct = 2.7

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_lookups_per_cycle"
min = 3.5

[[goal]]
figure = "bench_conflict_free_latency_cycles"
max = 23

[[goal]]
figure = "die_area_um2"
max = 151400
