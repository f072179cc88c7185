# routing settings
# clocks on M4 and above
set min_clock_layer M4
# no reserve on M7: the trunk's vertical wires fill the M7 tracks over the partitions' strips, and a
# reserve there pushed them past the strips onto blocked M6
set layer_adjustments {M2 0.5 M3-M4 0.3 M5-M6 0.15 M7 0.0}
# and a 1 um column beside the west partitions' east edges with M2 and M3 at 0.6
set edge_column_adjustment 0.6
set edge_column_width 1.0
# no critical-nets option: it sent the worst nets to M5 and M7, whose routed capacitance the estimate
# understated most, and the routed top read -102.0 ps with it (release_5) against -52.0 without
# (release_3); the estimates now take the fitted figures instead (run record top_rc_1)
# detailed route ends after 50 iterations, with a marker report every fifth; from the 22nd on, 3 to 17
# markers were left, and the 52nd had run for more than 30 minutes when it was stopped (run record
# release_2)
set droute_end_iter 50
# the first route serves only the extraction that the repair before the second route reads; after
# five iterations every net is routed and some 500 markers are left (release_3: 528)
set first_route_end_iter 5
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
# the top's M7 over a partition's inner part, beyond the strip that the partition leaves open on M6,
# reaches nothing: no M6 below it to turn on. The global router still took those tracks and turned
# into the blocked M6 beside the strip (run top_route_1, 220 gcells of capacity 0 at the strips' inner
# edges), so M7 is kept out there; the strip's width is the partition's link strip
set partition_strip 24.0
set partition_keepout_layers {M7}
