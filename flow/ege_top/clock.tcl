# clock tree settings
# low-Vt buffers, as the flops are; the partitions' views give their own insertion delay
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# no double-spacing rule on the tree, on which the global router's maze stage fails (GRT-0183), and
# no tree buffer over the partitions, which have no rows
set cts_extra_args {-dont_use_dummy_load -apply_ndr none -obstruction_aware -no_insertion_delay}
# repair margins after the tree and at global route, in ps
set setup_margin 10
set hold_margin 15
# cells that the tree or repair put over a partition are moved out of it, up to half its width away
set detail_place_args {-max_displacement {1200 200}}
# partitions join the register tree ahead of the registers' mean by their own insertion delay at the
# slow corner, in ps; the tree builder's balance of them against the clock gates' branches put 263 delay
# buffers in the tree and spread the registers from 315 to 1,033 ps
set hung_clock_pins {ege_shard core_clk}
set hung_clock_lead 360
set hung_clock_reach 30
set hung_clock_buffer BUFx12f_ASAP7_75t_L
set hung_clock_buffer_delay 20
# the tree spreads the registers from about 220 to 880 ps, and repair on it did not end: timing is left
# as the tree makes it until the tree is mended, and sign-off measures it
set skip_timing_repair 1
