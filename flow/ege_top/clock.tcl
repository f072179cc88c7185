# clock tree settings
# low-Vt buffers, as the flops are; the partitions' views give their own insertion delay
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# no double-spacing rule on the tree, on which the global router's maze stage fails (GRT-0183), and
# no tree buffer over the partitions, which have no rows
set cts_extra_args {-dont_use_dummy_load -apply_ndr none -obstruction_aware}
# repair margins after the tree and at global route, in ps
set setup_margin 10
set hold_margin 15
# cells that the tree or repair put over a partition are moved out of it, up to half its width away
set detail_place_args {-max_displacement {1200 200}}
