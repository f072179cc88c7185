# settings of the stages after placement
# clock tree: low-Vt buffers, as the flops are
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_extra_args {-dont_use_dummy_load}
set memory_clock_buffer {}
# repair margins after the tree and at global route, in ps
set setup_margin 10
set hold_margin 15

# routing: clocks on M4 and above
set min_clock_layer M4
set layer_adjustments {M2 0.5 M3-M6 0.3}
set fill_cells {DECAPx10_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# the top routes M6 over a strip along the pin edge to reach its M7 tracks above the partition, so
# the partition keeps its own signal wires off M6 there; its straps and pins stay
set top_strip_width 20.0
