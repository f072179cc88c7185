# clock tree settings
# low-Vt buffers, as the flops are
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# the global router's maze stage fails on clock nets with the tree's double-spacing rule (GRT-0183)
set cts_extra_args {-dont_use_dummy_load -apply_ndr none}
# repair margins after the tree and at global route, in ps
set setup_margin 10
set hold_margin 15
# memories join the register tree where it runs this far ahead of the registers' mean, in ps; beyond
# the reach, in um, through a buffer of their own
set memory_clock_lead 35
set memory_clock_reach 30
set memory_clock_buffer BUFx8_ASAP7_75t_L
set memory_clock_buffer_delay 20
# detailed placement moves cells at most this far, in sites and rows
set detail_place_args {}
