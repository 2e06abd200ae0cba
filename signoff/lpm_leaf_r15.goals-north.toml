# Targets of release 1.5 in the north revision, against release 1.3's
# +35.4 ps of setup slack at SS, 2,913.0 um2 of cells and 56.13 mW: setup at most
# 5 ps lower, no more cell area and 3% less power

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0304

[[goal]]
figure = "cell_area_um2"
max = 2913.0

[[goal]]
figure = "power_mw"
max = 54.45
