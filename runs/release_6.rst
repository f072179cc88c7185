Sixth release run from a clean checkout (stopped in the top's detailed route)
==============================================================================

``make signoff`` ran on a clean clone of commit 69434ec with an empty build folder, started at
21:25, with a copy of the specification's locked limits beside the clone. The flow is release_5's
with the changes of run records top_rc_2, top_chains_1, top_place_2 and shard_ir_1: wire
capacitance fitted to release_5's extraction from placement on, no critical-nets option, a 10 ps hold margin, the spine's chains cut
again after the tree by leaf driver, the balanced XOR tree of the Feistel rounds, the partition at
115.182 um with its M5 pairs beside the memories, and the trunk at 44.280 um.

Partition
---------

Layout about 20 minutes. Sign-off (``--record``, 502 s) ended ``SIGNOFF PASS ege_shard: 29 passed;
not applicable: frozen, antenna, rebuilt, levels, record``: setup +10.4 ps, hold +10.7 ps, the
figures of run record shard_ir_1, now at the flow's 8 threads.

Top, stage by stage
-------------------

.. list-table:: SS setup and FF hold in ps, hold buffers (scan input, port, functional)
   :header-rows: 1

   * - stage
     - WNS
     - TNS
     - hold
     - hold buffers
   * - placement
     - -6.95
     - -65.4
     - +10.3
     - 0
   * - clock tree
     - -15.93
     - -249.2
     - +7.6
     - 1,234 (288, 895, 51)
   * - global route
     - -96.87
     - -45,810
     - +9.8
     - 1,390 (395, 907, 88)

Placement and tree repeated run records top_grt_2 and top_grt_3 to the picosecond. Global route
ended without overflow, but only after 15 extra iterations. Its setup repair ended at -43.2 ps
(``u_result_store.store_room[7]``); after hold repair, the legalization and the incremental route,
the stage read -96.87 ps with 45.8 ns of TNS (top_grt_3, the same flow at 4 threads: -52.71 ps,
0.73 ns). The worst path starts at ``u_grad_dispatch.g_lane[2].value[45]``, whose output net (a
scan neighbour 0.3 um away, an XOR 0.5 um away and a buffer 24 um south) reads 28.3 fF, the load
of some 130 um of wire, and 278 ps of slew. The register stands at x = 154.9, y = 412.4 um, in the
20 x 20 um square at the trunk's north-east end, which held 349.7 um2 of cells in 400 um2 after
global route (544 hold buffers, 335 input buffers). The global route's detours in that square set
the stage's timing; which nets detour changes with the thread count.

Detailed route (14 threads, from 22:57) converged faster than any earlier top: violations after each
iteration 28,325, 8,495, 7,577, 1,081, 579, 377, 338, 175, 181, 87, 73 and 73 (release_5: 327 after
the tenth). In the twelfth iteration (stubborn tiles) the router's memory rose from 23 to 41 GB
within two minutes, and the kernel stopped it (out of memory) at 23:44, while two trial runs of
about 6 GB shared the machine. The release steps after it failed for want of the routed top
(``signoff: 4 passed, 10 failed``). No top sign-off row comes from this run.

What follows:

- The release run must have the machine alone from the top's detailed route on: the router alone can
  take 41 GB of the 47 GB.
- The global route's timing at the top depends on the detours in the north-east square. Run record
  top_cts_7 adds useful skew after the tree, and run record top_place_3 tries to thin the square.
