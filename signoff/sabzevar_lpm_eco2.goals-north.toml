# Targets of release 1.4 in the north revision: a metal-only change, and
# setup at SS within 5 ps of release 1.3's

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0534

[[goal]]
figure = "power_mw"
max = 279.3

[[goal]]
figure = "cell_area_um2"
max = 1975
