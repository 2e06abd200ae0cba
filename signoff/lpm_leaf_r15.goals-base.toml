# Targets of release 1.5 in the base revision, against release 1.3's
# +35.9 ps of setup slack at SS, 2,939.4 um2 of cells and 56.11 mW: setup at most
# 5 ps lower, no more cell area and 3% less power

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0309

[[goal]]
figure = "cell_area_um2"
max = 2939.4

[[goal]]
figure = "power_mw"
max = 54.43
