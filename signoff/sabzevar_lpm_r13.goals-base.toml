# Targets of release 1.3 in the base revision, against release 1.2's
# +40.7 ps of setup slack at SS, 277.039 mW and 1,751.9 um2 of cells

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0357

[[goal]]
figure = "power_mw"
max = 279.8

[[goal]]
figure = "cell_area_um2"
max = 1850
