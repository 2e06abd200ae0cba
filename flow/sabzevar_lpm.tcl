# Top level settings

set partition_views {lpm_lane lpm_leaf}
set site asap7sc7p5t

# Floorplan
set floorplan_kind top
set core_margin 2.16
set strip_utilization 0.45
set min_strip 5.4
set macro_halo_x 1.0
set macro_halo_y 1.0
set lane_instances {u_lane0 u_lane1 u_lane2 u_lane3}
set leaf_instance u_leaf
set west_strip_patterns {g_port?*?.u_ingress.*}
set east_strip_patterns {g_port?*?.u_egress.*}
set noc_band_period 19.2
set noc_share [expr {1.0 / 3.0}]

# Routing and pins
set min_routing_layer M2
set max_routing_layer M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Power grid
set grid_kind top
set m7_strap_offset 4.0
set m7_strap_spacing 2.0

# Taps
set tap_distance 25

# Placement
set placement_density 0.65

# Repair
set repair_setup 1

# Scan
set scan_chains {10 clk 11 axi_clk}
set scan_band_width 10.0
