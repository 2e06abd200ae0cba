# Targets of release 1.3 in the north revision, against release 1.2's
# +59.7 ps of setup slack at SS, 276.581 mW and 1,738.0 um2 of cells

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0547

[[goal]]
figure = "power_mw"
max = 279.3

[[goal]]
figure = "cell_area_um2"
max = 1975
