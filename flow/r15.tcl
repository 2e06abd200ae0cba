# Release 1.5 of a partition: release 1.0's placement, with a new tree,
# routing and hold repair

# Clock tree
# Every SRAM input needs 50 ps of hold, and release 1.0's tree clocked the
# SRAMs 4 to 18 ps behind their leaf's registers at SS, since the SRAM's own
# BUFx4 took 75 ps to drive its 25 fF clock pin. The hold cells had to make
# up that gap as well. The SRAM inputs had 110 ps or more of setup slack at
# SS before hold repair, and their outputs 470 ps, so a stronger buffer,
# fed from the tap that lands it nearest 15 ps ahead, now clocks each SRAM
# ahead of its registers.
set clock_sram_buffer BUFx8_ASAP7_75t_L
set clock_sram_gap -15

# Hold
# Release 1.0 padded hold before routing on estimated timing. Hold is now
# repaired on the routed database alone, as the top's has been since
# release 1.2: inputs once behind each port's buffer, then the delay that
# every load of a net lacks once at its driver, then each end. An end's
# cells go upstream on its early path where its setup slack at the slow
# corner would fall under 70 ps, which keeps the partition within 5 ps of
# release 1.3's setup, and never onto an SRAM pin. The delays are those of
# the cells at the fast corner with a light load, their slow delay 2.6
# times that. A delay cell is a weak driver, and one that drove several
# SRAM pins broke the slew limit, so slew and load are repaired after each
# insertion.
set hold_margin -1000
set eco_leaf_delays 0
set eco_max_ends 3000
set eco_rounds 4
set eco_hold_margin 6
set eco_input_margin 12
set eco_hold_cells {HB4xp67_ASAP7_75t_L 31 HB3xp67_ASAP7_75t_L 24 HB2xp67_ASAP7_75t_L 17 HB1xp67_ASAP7_75t_L 11}
set eco_port_cells $eco_hold_cells
set eco_shared_nets 1
set eco_repair_design 1
set eco_setup_guard 70
set eco_macro_upstream 1
set eco_slow_factor 2.6

# Spares on the routed database of the hold repair
set final_from spares
set spares_start eco_shift
