# routing settings
# clocks on M4 and above
set min_clock_layer M4
set layer_adjustments {M2 0.5 M3-M4 0.3 M5-M7 0.15}
set fill_cells {DECAPx10_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
# the global router blocks every layer over a block instance, M7 too, though the partition's
# obstructions stop at M6; it sees the partitions as plain cells, so that it counts the M7 tracks above them
set route_over_partitions 1
