# routing settings
# clocks on M4 and above
set min_clock_layer M4
# no reserve on M7: the trunk's vertical wires fill the M7 tracks over the partitions' strips, and a
# reserve there pushed them past the strips onto blocked M6
set layer_adjustments {M2 0.5 M3-M4 0.3 M5-M6 0.15 M7 0.0}
# filler rows need a cell of each threshold voltage that abuts them
set fill_cells {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx4 DECAPx2 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
# the global router blocks every layer over a block instance, M7 too, though the partition's
# obstructions stop at M6; it sees the partitions as plain cells, so that it counts the M7 tracks above them
set route_over_partitions 1
