# clock tree settings
# low-Vt buffers, as the flops are; the partitions' views give their own insertion delay
set cts_root_buffer BUFx12f_ASAP7_75t_SL
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
# the tree is built in the fastest flavour from the start, since its balance against the partitions is
# set by the spine's delay buffers: the routed stage's swap of the tree's cells is left out
set clock_cells_final 1
# no double-spacing rule on the tree, on which the global router's maze stage fails (GRT-0183); the
# clock gates' copies are taken as registers
set cts_extra_args {-dont_use_dummy_load -apply_ndr none -no_insertion_delay}
# no sink clustering: at the top it put the clusters of a tap's band at the foot of the die (normalized
# sink region of height 0 at y = -0.2), and the leaf buffers there; the plain H-tree ends at 15 sinks
set cts_no_clustering 1
# useful skew after the tree (flow/common/useful_skew.tcl): the worst paths after the tree end at
# registers whose clock arrives before their launch's (ingress shard bits to the issue queues' hash,
# capture 79 ps early in run record top_grt_2; the result store's fetch pointer to store_room, 60 ps
# early in top_grt_3); such a register's clock goes later by up to three buffers, as far as its own
# launched paths keep 30 ps and its captured paths 20 ps of hold. On release_6's placement it moved
# 2,744 registers with 573 buffers: the tree read -12.2 ps (TNS -91 ps) against -15.9 ps (-249 ps)
# and global route -27.7 ps (TNS -265 ps) against -96.9 ps (-45.8 ns) (run record top_cts_7).
# The buffer is BUFx4: with BUFx2 release_7's sign-off found 185 clock pins over 60 ps at the typical
# corner (79.0 ps behind a BUFx2 driving 16 registers); on the same placement BUFx4 gives the same
# tree (-12.21 ps) with the worst such pin at 67.1 ps at SS against 123.9 ps (run record release_7)
set useful_skew_cell BUFx4_ASAP7_75t_R
set useful_skew_rounds 3
set useful_skew_target 10
set useful_skew_launch_keep 30
set useful_skew_hold_keep 20
set useful_skew_step 15
# port registers more than 35 ps before the mean at SS go later behind a BUFx4, up to three times, where
# their launched paths keep 30 ps of setup beyond the buffer's 20 ps: sign-off holds them within 50 ps of
# the mean, and release_9's routed top had 9 of 2,154 port registers over, up to 62.0 ps early
# (g_issue[2].u_issue_queue.room[2], ungated beside gated registers and the registers that useful skew
# clocks later), a register that sat 47.0 ps early after the tree; the 15 ps that routing added is why
# the aim is 35 ps. Their captured paths may lose hold down to -10 ps, which the hold repair that follows
# restores. The mode pins and the core reset, free in the flow and held by case analysis (or bounded
# without hold) at sign-off, reach every flop and are no port paths (run record top_cts_9)
set port_window_clock core_clk
set port_window_cell BUFx4_ASAP7_75t_R
set port_window_rounds 3
set port_window_early 35
set port_window_delay 20
set port_window_launch_keep 30
set port_window_hold_keep -10
set port_window_skip {scan_en test_mode core_rst_n}
# repair margins after the tree and at global route, in ps
set setup_margin 10
# sign-off already holds 8 ps of hold uncertainty and 5% OCV; the margin covers only the step from
# global route to the routed extraction, where 95% of release_5's 1,612 worst hold endpoints lost at
# most 10.9 ps and the worst lost 13 ps (scan inputs of one gradient queue in the north-east
# hotspot); 15 ps had put 11,629 hold buffers into the top
set hold_margin 10
# hold repair may not cost setup: allowed to, it padded the id ports, whose nets also feed the ingress
# hash, with four buffers (120 ps) on paths that then missed setup by 152 ps (run record top_route_2).
# A setup margin of 150 ps helped after the tree but strung grad_data's hold buffers over long wires,
# -173.7 ps at global route (run record top_cts_4)
set hold_repair_args {}
# cells that the tree or repair put over a partition are moved out of it, up to half its width away
set detail_place_args {-max_displacement {1200 200}}
# clock gates at the leaves of the tree: the stock builder gave each gate a subtree of its own behind an
# ICGx1 far from its registers, 390 ps later than the ungated registers beside it (run top_cts_2)
set clock_gate_cell ICGx4_ASAP7_75t_SL
set clock_gate_cluster_size 16
set clock_gate_cluster_span 24
# the copies' shared test-enable net in clusters behind a buffer each (flow/common/cts.tcl)
set test_enable_cell BUFx4_ASAP7_75t_R
set test_enable_cluster_size 24
set test_enable_cluster_span 40
# the spine: the clock pin's net in stages of at most 75 um to the die centre, an H to the partitions'
# clock pins, a binary tree to eight taps along the trunk; the partitions' registers see their pins'
# arrival plus the partitions' own insertion delay at the slow corner, which the partition's abstract
# stage measures on its routed database (mean clock arrival of its registers, in ps)
set clock_spine_net core_clk
set clock_spine_macros {ege_shard core_clk}
set clock_spine_buffer BUFx12f_ASAP7_75t_SL
set clock_spine_taps 8
set clock_spine_stage 75
set clock_spine_lead_file SHARD_INSERTION
set clock_spine_other_nets {hclk}
# the spine's chains are cut again after the tree, flops of one leaf driver next to each other, in
# columns and bands as at placement and the later-clocked leaves first within a band; stitched by
# location alone, 9,006 scan inputs fell inside the hold margin (run record top_cts_4). The chains
# through the partitions keep their order
set scan_leaf_chains [list \
  [list core_clk {scan_in[0] scan_in[1] scan_in[2] scan_in[3]} {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}] \
  [list hclk {scan_in[4]} {scan_out[4]}]]
set scan_leaf_column_width 20.0
set scan_leaf_band_height 10.0
