# Lane partition settings

set partition_views {}
set partition_pin_pitch 0.048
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
# The north revision's lane draws the same current from 7% less core, and
# its drop read 0.32% against the 0.3% limit with straps every 2.7 um.
# Straps every eight rows (2.16 um) shorten the rails' run to a strap by a
# fifth.
set grid_kind partition
set strap_pitch [expr {$north ? 2.16 : 2.7}]

# Taps
set tap_distance 25

# Placement
set placement_density 0.65

# Repair
set repair_setup 1

# Scan
set scan_chains {0 clk 1 clk}
set scan_band_width 10.0

# Clock tree
set min_clock_layer M4
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 20
set clock_sram_buffer BUFx4_ASAP7_75t_L
set clock_follow {}
set clock_leaf_spread {}

# Repair behind the tree, in ps
set setup_margin 10
set hold_margin 5
set hold_missed_only 0
set hold_delay_cells {}

# Global route
set routing_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.15 M6 0.15}

# Final database
set final_from detail_route
