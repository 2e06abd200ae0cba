# Setup slack at SS of release 1.3 in the base revision: at most 5 ps
# below release 1.0's +35.7 ps

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0307
