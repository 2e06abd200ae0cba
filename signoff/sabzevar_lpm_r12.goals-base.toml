# Targets of release 1.2 in the base revision, against release 1.1's
# 2,032.87 um2, 277.135 mW and +16.0 ps of setup slack at SS

[[goal]]
figure = "cell_area_um2"
max = 1850

[[goal]]
figure = "power_mw"
max = 277.135

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.011
