First sign-off run of the routed partition
==========================================

The partition went through the clock tree, global and detailed route and stream-out for the first time and then through a whole ``signoff run signoff/ege_shard.toml`` in both modes (run shard_signoff_1, code of commit 93bb58e with the 24 um strip). It ended SIGNOFF FAIL with 21 checks passed. The failures had four causes.

::

   FAIL  lvs       fail shorts: 2 shorts: VSS to gr_data[4] to lk_hash[31] to lk_hash[59], VDD to gr_data[6] to lk_hash[33] to win_done
   FAIL  routing   fail shorts: 11 shorts: VSS to win_rdata[2] on M6 at 114.878 152.720 um, ...
   FAIL  drc       fail rule/M6.S.1: 12 of 'Min. vertical spacing between M6 : 32nm' at (114.95, 174.24) ...
   FAIL  electrical fail port_buffers: 11 ports meet logic with no buffer or pad between: gr_valid, lk_hash[10], ...
   FAIL  slack     fail setup/func/SS: -0.037712 ns, u_window.request_macro[0]$_DFF_P_/QN to u_acc1_ram.u_ram/wd_in[2]; 9 of 7506 endpoints miss
   FAIL  clocks    fail slew/func/TT: 61.008 ps (at most 60), u_insert.g_queue[6].entry_q[61]$_DFF_P_/CLK; 1 of 3322 pins over

The shorts, the spacing markers and the one bend marker all lie at the east edge. The M6 supply straps ran to the outline, through the M6 signal pins, which alternate with M4 pins along that edge: ``gr_data[4]`` spans y = 168.832 to 168.864 um and the VSS strap 168.849 to 169.137 um. The straps now end at the core edge, 1 um inside the outline.

The port buffers had been removed by timing repair, whose move sequence starts by taking buffers out. Every port now gets a buffer after global placement, and every repair runs with ``-skip_buffer_removal``.

The setup misses all end at memory inputs. The tree builder had given the six memories a tree of their own, which the extracted parasitics put at 250 ps against 407 ps for the register that launched the path, so the memory inputs lost 157 ps. The flow's own final report, with the extraction made in the same session, had read +150 ps of setup and -48 ps of hold, and only a session that read the written SPEF gave sign-off's -37.7 ps. The final stage now reads the SPEF it writes. The memories are now left off the tree while it is built and are then hung on its ungated part where it runs about 35 ps ahead of the registers' mean arrival, through a buffer beside their pins where that part is far away. Hold into the memories, which need 50 ps, then keeps the margin that the early clock gives without a tree of their own.

Figures of the run: power 51.9 mW (47.1 mW in the memories, from their Liberty), static drop 0.72% against the partition's 1.0%, port skew 36 ps, clock skew 127 ps, hold +6.5 ps at the fast corner, lines 96.0% and branches 96.5%, mutants 86.7%. The fault ``unstitched_chains`` failed to catch, because in the copy made for it make rebuilt the placement that the fault had overwritten; the fault now runs the floorplan check on the floorplan database directly. The record check could not run without a row in runs/signoff.csv.
