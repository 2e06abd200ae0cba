# Targets of release 1.5 in the north revision: setup at SS within 5 ps of
# release 1.3's +58.4 ps, no more than 1,975 um2 of cells, and release
# 1.4's 277.25 mW less four lanes' and one leaf's savings at 3% (1.618 and
# 1.684 mW), plus 0.3 mW for the top

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0534

[[goal]]
figure = "cell_area_um2"
max = 1975

[[goal]]
figure = "power_mw"
max = 269.4
