# floorplan: four partitions in the quadrants, the trunk between them, four plain channels
source [file join [file dirname [info script]] sizes.tcl]
# the middle channel is 40 nm short of 10 um, so that the mirrored partitions' M4 pins fall on the top's
# M4 tracks as the others' do (the pin access found none off the tracks); the north channel takes it up
set north_channel 20.04
set south_channel 12.0
set middle_channel 9.96
set die_width [expr {2 * $partition_width + $trunk_width}]
set die_height [expr {$south_channel + 2 * $partition_height + $middle_channel + $north_channel}]

# pins: north and south edges over the trunk outwards, AHB-Lite on the east edge at mid-height
set pin_step 0.128
set east_pin_step 0.096

# wire estimates from placement on: M5 and M7 carry 30 to 50% more capacitance over the top's grid
# than the platform's figures give (run record top_rc_1)
set ::layer_rc_file [file join [file dirname [info script]] layer_rc.tcl]

# placement
set place_density 0.62

# routing: the top routes signals on M1 to M7 and power on M8 and M9
set min_routing_layer M2
set max_routing_layer M7

# targets the floorplan is held to
set target_utilization 0.58
# four spine chains in the core domain, one in the fabric domain, four through each partition
set scan_chains 21
