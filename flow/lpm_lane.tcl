# Lane partition settings

set partition_views {}
set site asap7sc7p5t

# Floorplan
set floorplan_kind lane
set utilization 0.52
set row_band 8.64
set min_macro_channel 4.0
set max_macro_channel 14.0
set core_margin 2.16
set macro_halo_x 1.0
set macro_halo_y 1.0
set lane_macro_order {
  u_dpt.g_macro?0?.*
  u_dpt.g_macro?1?.*
  u_level1.u_bitmap.*
  u_level1.u_base.*
  u_level2.u_bitmap.*
  u_level2.u_base.*
  u_level3.u_bitmap.*
  u_level3.u_base.*
  u_level4.u_bitmap.*
  u_level4.u_base.*
}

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
