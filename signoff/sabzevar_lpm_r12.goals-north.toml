# Targets of release 1.2 in the north revision, against release 1.1's
# 2,076.86 um2, 276.829 mW and +37.3 ps of setup slack at SS

[[goal]]
figure = "cell_area_um2"
max = 1975

[[goal]]
figure = "power_mw"
max = 276.829

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0323
