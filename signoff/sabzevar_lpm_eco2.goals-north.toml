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
