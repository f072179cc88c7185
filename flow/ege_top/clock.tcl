# clock tree settings
# low-Vt buffers, as the flops are; the partitions' views give their own insertion delay
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_extra_args {-dont_use_dummy_load}
# repair margins after the tree and at global route, in ps
set setup_margin 10
set hold_margin 15
