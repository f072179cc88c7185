# clock tree settings
# low-Vt buffers, as the flops are
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# no double-spacing rule on the tree, on which the global router's maze stage fails (GRT-0183), and leaf
# clusters of at most 12 registers within 40 um: the builder's own clusters left clock pins at 68 ps of
# slew, and a diameter alone let a leaf buffer drive 30 registers at 137 ps
set cts_extra_args {-dont_use_dummy_load -apply_ndr none -sink_clustering_size 12 -sink_clustering_max_diameter 40}
# repair margins after the tree and at global route, in ps
set setup_margin 10
set hold_margin 15
set hold_repair_args {-allow_setup_violations}
# memories join the register tree where it runs this far ahead of the registers' mean, in ps, which
# keeps their 50 ps hold without buffers; beyond the reach, in um, through a buffer of their own
set hung_clock_pins {fakeram_256x128 clk}
set hung_clock_lead 35
set hung_clock_reach 30
set hung_clock_buffer BUFx8_ASAP7_75t_L
set hung_clock_buffer_delay 20
# detailed placement moves cells at most this far, in sites and rows
set detail_place_args {}
# clock gates at the leaves, as at the top: the last slew misses were a leaf buffer of a gated group in
# the accumulator driving a long wire
set clock_gate_cell ICGx4_ASAP7_75t_SL
set clock_gate_cluster_size 16
set clock_gate_cluster_span 24
set cts_clock_nets {core_clk}
