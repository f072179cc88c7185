# floorplan: outline from the derived sizes
source [file join [file dirname [info script]] sizes.tcl]
set core_margin 1.0

# macro columns, from the west edge: accumulators, adders between them, tables near the link pins
set accumulator_column_a 1.0
set adder_channel 26.0
set link_strip 24.0
set macro_gap 1.08
set macro_bottom [expr {($die_height - 2 * 84.0 - $macro_gap) / 2.0}]
set macro_halo 2.0

# pins on the east edge, the link group at its north end
set pin_group_top [expr {$die_height - 2.0}]
set pin_step 0.192

# placement
set place_density 0.55

# routing: the partition owns M1 to M6, and its supply pins are on M6
set min_routing_layer M2
set max_routing_layer M6

# targets the floorplan is held to
set target_utilization 0.53
set scan_chains 4
