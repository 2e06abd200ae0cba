# Top grid: M8 and M9 mesh with the supply pins on M9, M7 straps only
# between the NoC bands, joined to the partitions' M6 pins by via stacks,
# and rails with M5 and M6 straps for the top's own rows

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing $m7_strap_spacing -pitch $noc_band_period -offset $m7_strap_offset
# Fed at the chip's bumps, 1.6 um straps every 10 and 12 um read 2.9% (VDD)
# and 3.4% (VSS) of drop. The straps are now as wide as the layers allow and
# each net has one every 6 um, which more than doubles the mesh's
# conductance.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays break the deck's cut spacing between M6 and M7 and
# between M8 and M9
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M6 supply pins meet the M7 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {lpm_lane lpm_leaf} \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
