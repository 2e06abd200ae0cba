# Leaf partition settings

set partition_views {}
set site asap7sc7p5t

# Floorplan
set floorplan_kind leaf
set utilization 0.52
set core_margin 2.16
set min_centre_channel 8.0
set macro_halo_x 1.0
set macro_halo_y 1.0
set leaf_bank_pattern {g_bank\[BANK\]*u_macro}
set leaf_west_ports {req_valid 1 req_kind 2 req_hit 1 req_index 14 req_tag 8 stall 1}
set leaf_east_ports {rsp_valid 1 rsp_hit 1 rsp_nexthop 16 rsp_tag 8 rsp_credit 1}

# Routing and pins
set min_routing_layer M2
set max_routing_layer M6
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Power grid
set grid_kind partition
set strap_pitch 5.4

# Taps
set tap_distance 25

# Placement
set placement_density 0.65

# Repair
set repair_setup 1

# Scan
set scan_chains {0 clk 1 clk}
set scan_band_width 10.0
