# Targets of release 1.5 in the base revision: setup at SS within 5 ps of
# release 1.3's +40.2 ps, no more than 1,850 um2 of cells, and release
# 1.4's 277.70 mW less four lanes' and one leaf's savings at 3% (1.620 and
# 1.683 mW), plus 0.3 mW for the top

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0352

[[goal]]
figure = "cell_area_um2"
max = 1850

[[goal]]
figure = "power_mw"
max = 269.8
