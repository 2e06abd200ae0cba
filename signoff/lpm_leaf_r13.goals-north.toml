# Setup slack at SS of release 1.3 in the north revision: at most 5 ps
# below release 1.0's +36.2 ps

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0312
