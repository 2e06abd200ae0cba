# Top level, release 1.2: what differs from release 1.0's settings

# Floorplan, partitions and pins of release 1.0
set floorplan_from $build_root/sabzevar_lpm[expr {$north ? "-north" : ""}]

# The layout tool buffers nets into and over the partitions against noise
# from switching neighbours. The design has no asynchronous input into a
# partition, so such noise acts only through delay, which the coupled
# extraction of the routed stages and of sign-off already counts. Release
# 1.0 spent about 2,400 repeaters on it.
set noise_repair 0

# Clock tree
# Trunks that ran beside signal wires took up to 20 fF of coupling each on
# the routed layout of release 1.0, which the tree's estimate leaves out; a
# non-default rule keeps their neighbours away.
set clock_ndr_levels full
# axi_clk's follow of clk is held at the fast corner, where hold between
# the two clocks is judged. Its root delay buffers make it larger at the
# slow corner, and the AXI to core paths give that much of their setup.
set clock_follow_fast {axi_clk clk 40}
set tree_stage clock_follow

# Hold
# The estimates before routing put the tree within about 10 ps of the
# routed one, and hold repair on them padded ends that the routed layout
# meets. Hold is repaired on the routed database alone, on extracted
# timing: inputs first, once behind each port's buffer for what all its
# loads lack, then each end, upstream of it where its setup slack at the
# slow corner can't take the cells. The delays are those of the cells at
# the fast corner with a light load; their slow delay is taken as 2.6
# times that.
set hold_margin -1000
set eco_leaf_delays 0
set eco_max_ends 2000
set eco_hold_margin 6
set eco_input_margin 12
set eco_hold_cells {HB4xp67_ASAP7_75t_L 31 HB3xp67_ASAP7_75t_L 24 HB2xp67_ASAP7_75t_L 17 HB1xp67_ASAP7_75t_L 11}
set eco_port_cells $eco_hold_cells
set eco_setup_guard 15
set eco_slow_factor 2.6
