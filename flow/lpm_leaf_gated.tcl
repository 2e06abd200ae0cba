# Release 1.5 of the leaf, up to placement: the netlist with clock gates
# from synthesis, on release 1.0's outline and with release 1.3's pins of
# the same revision. Every other setting is the leaf's own.
set floorplan_kind leaf_gated
set floorplan_from $::env(FLOORPLAN_FROM)
set pins_from $::env(PINS_FROM)
