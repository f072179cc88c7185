# routing settings
# clocks on M4 and above
set min_clock_layer M4
set layer_adjustments {M2 0.5 M3-M4 0.3 M5-M6 0.15}
# filler rows need a cell of each threshold voltage that abuts them
set fill_cells {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx4 DECAPx2 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}

# the top routes M6 over a strip along the pin edge to reach its M7 tracks above the partition, so
# the partition keeps its own signal wires off M6 there; its straps and pins stay. The strip is the
# link strip between the tables and the pin edge, so that M6 stays free above the tables, whose
# obstructions take M1 to M4
set top_strip_width $link_strip
