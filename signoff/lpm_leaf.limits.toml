# Sabzevar-LPM leaf partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 32000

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

[limits]
ir_drop_pct = 0.3

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 2.5

[[goal]]
figure = "die_area_um2"
max = 29000
