# Targets of release 1.5 in the base revision, against release 1.3's
# +61.1 ps of setup slack at SS, 1,147.2 um2 of cells and 54.00 mW: setup at most
# 5 ps lower, no more cell area and 3% less power

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0561

[[goal]]
figure = "cell_area_um2"
max = 1147.2

[[goal]]
figure = "power_mw"
max = 52.38
