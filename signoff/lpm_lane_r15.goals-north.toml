# Targets of release 1.5 in the north revision, against release 1.3's
# +56.9 ps of setup slack at SS, 1,140.9 um2 of cells and 53.93 mW: setup at most
# 5 ps lower, no more cell area and 3% less power

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0519

[[goal]]
figure = "cell_area_um2"
max = 1140.9

[[goal]]
figure = "power_mw"
max = 52.31
