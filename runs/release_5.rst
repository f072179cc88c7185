Fifth release run from a clean checkout
=======================================

``make signoff`` ran on a clean clone of commit d72931a with an empty build folder, started at
08:30, with a copy of the specification's locked limits beside the clone, so that sign-off's lock
comparison applies. The flow is release_4's with the top's M8 and M9 pairs every 5 um (run record
top_ir_1) and the top's detailed route at 14 threads.

Partition
---------

Layout 20 minutes. Sign-off (9 minutes, with ``--record``) ended ``SIGNOFF PASS ege_shard: 28
passed; not applicable: frozen, antenna, rebuilt, levels, goals, record``, with the lock item now
passing and the figures of run shard_signoff_6 (setup +9.9 ps, hold +5.1 ps).

Top, stage by stage
-------------------

Placement, tree and global route repeated release_4 to the picosecond (tree -33.53 ps, global route
-19.84 ps, TNS -0.61 ns, hold +15.0 ps, no overflow).

Detailed route ran 50 iterations from 10:17 to 13:42 (3 h 25 min at 14 threads). Markers every fifth
iteration: 955, 327, 137, 103, 74, 54, 42, 35, 36 and 28 at the 50th. After the 15th iteration most
iterations ran on three cores or fewer, since the markers sit in one place: 239 of the 327 after the
10th lie in the 20 x 20 um square at x = 140 to 160 um, y = 400 to 420 um, at the north-east end of
the trunk, as in release_4.

That square holds 343 um2 of cells in its 400 um2: 731 hold buffers (53 um2), 322 input buffers
(28 um2), 50 clock cells and 1,368 other cells. The whole top has 11,629 hold buffers, every one of
them a BUFx2_ASAP7_75t_R, since the platform's delay cells (HB1xp67 to HB4xp67) are barred with the
other thin cells.

A trial tree stage on release_5's placement (run top_cts_5, not committed) freed HB1xp67 to HB4xp67
for hold repair alone. It placed 8,885 HB4xp67 instead of 11,371 BUFx2 hold buffers, 439 instead of
731 in the square, but their area there fell only from 53 to 45 um2 and the square's cells from 343
to 329 um2. Setup after the tree read -28.6 ps (TNS -2.04 ns) against -33.5 ps (-0.92 ns). It was
not routed, so its effect on the markers is not known.

The routed ECO read -118.4 ps on its extraction before its swaps and -102.0 ps after (TNS -69.4 ns,
1,740 cells swapped, 59 slew drivers to SLVT and 24 slew misses left), hold +3.3 ps. Release_3,
without the global route's critical-nets option, read -93.8 and -52.0 ps. Run record top_rc_1 gives
the cause of the gap between global route and routed timing. Final and GDS ended at 13:52.

Sign-off and the project's own scripts
--------------------------------------

The top's sign-off run (with ``--record``, 38 minutes) ended ``SIGNOFF FAIL ege_top (not signed
off): 25 passed; failed: routing, slack, electrical; open: lvs``. Its figures are in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - setup, func, SS
     - -102.0 ps, 2,010 of 31,858 endpoints, TNS -69.4 ns, ``u_ingress.g_lane[1].shard[0]`` to ``g_issue[3].u_issue_queue.lk_hash[6]``
   * - output setup, func, SS
     - -4.3 ps at ``id_ready[0]``
   * - hold
     - +3.1 ps (pass)
   * - slew
     - 91 pins over 320 ps at SS, worst 502 ps
   * - routing
     - the 28 router markers, 13 of them shorts, at x = 146 to 149 um, y = 397 to 410 um, and three M2 spacing markers at ``u_shard1``'s edge
   * - LVS
     - 9 shorts (open: listed)
   * - IR
     - pass: 1.43% of VDD, 1.30% of VSS
   * - DRC, clocks, power, goals, lock, gate simulation, mutants
     - pass

The release steps then ran every own script. Flat timing at SS failed on the same internal path
(-102.0 ps). Every path across a partition boundary met, the worst setup at +229.5 ps. Flat timing
at FF passed. The spine's registers sit 28 to 37 ps after the partitions' registers at SS and 10 to
18 ps after them at FF on the signoff extraction. Scan shift passed through all chains (5 and 22
cases), and the four-state reset simulation passed at both levels (9 and 6 cases). The target check
failed on utilization (partition 53.09%, trunk 58.25% placed, 66.25% final) and passed the other
nine targets: SLVT 11.5% and 16.5%, channels 9.96 um, aspect 1.600:1, bus 3 stages, partition
clock-pin skew 4.6 ps (SS) and 4.1 ps (FF), and the summed drop 2.04% on VDD and 1.94% on VSS.
The summary line was ``signoff: 10 passed, 3 failed`` (top_signoff, flat_timing_SS, targets).
