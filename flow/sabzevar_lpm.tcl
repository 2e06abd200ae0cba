# Top level settings

set partition_views {lpm_lane lpm_leaf}
set partition_pin_pitch 0.048
set site asap7sc7p5t

# Floorplan
set floorplan_kind top
set core_margin 2.16
set strip_utilization 0.25
set min_strip 10.8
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

# Clock tree
# The partitions' clock pins are sinks whose views carry their own tree's
# latency, and the tree builder balances the top's registers against it.
set min_clock_layer M4
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 20
set clock_sram_buffer BUFx4_ASAP7_75t_L
# axi_clk follows clk 40 ps late, which covers the 38 ps of hold
# uncertainty between the two clocks on the AXI to core transfers without
# hold buffers. Every crossing, either way, has one clk period: a core
# register that launches at the clk edge between two axi_clk edges is
# captured at the next axi_clk edge. The follow comes off the setup of the
# AXI to core paths.
set clock_follow {axi_clk clk 40}
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_leaf_spread {clk 35}
set clock_buffer_delay 18

# Repair behind the tree, in ps
set setup_margin 30
set hold_margin 5
set hold_missed_only 1
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Global route
set routing_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.15 M6 0.15 M7 0.15}

# Hold ECO on the routed database, in ps
set eco_hold_margin 10
set eco_max_ends 800
set eco_rounds 3
set eco_hold_buffer BUFx2_ASAP7_75t_L
set eco_buffer_delay 10

# Final database
set final_from eco_shift
