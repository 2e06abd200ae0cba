# Spare cells of every level, from release 1.3: keep them and their ties

set_dont_touch [get_cells -quiet spare_*]
set_dont_touch [get_nets -quiet spare_*_tie_*_net]
