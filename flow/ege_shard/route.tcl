# routing settings
# clocks on M4 and above
set min_clock_layer M4
set layer_adjustments {M2 0.5 M3-M4 0.3 M5-M6 0.15}
set fill_cells {DECAPx10_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# the top routes M6 over a strip along the pin edge to reach its M7 tracks above the partition, so
# the partition keeps its own signal wires off M6 there; its straps and pins stay
set top_strip_width 40.0
