Seventh release run from a clean checkout
=========================================

``make signoff`` ran on a clean clone of commit c55a3ea with an empty build folder, started at
03:20, with a copy of the specification's locked limits beside the clone, and had the machine to
itself from the top's detailed route on except for trial runs started as the kernel's first choice
to stop (one was stopped). The flow is release_6's with useful skew after the top's tree (run record
top_cts_7) and the routed ECO's DRT-1231 retry (run record top_eco_3).

Partition
---------

Layout 19 minutes. Sign-off (``--record``, 494 s) ended ``SIGNOFF PASS ege_shard: 29 passed;
not applicable: frozen, antenna, rebuilt, levels, record``, with release_6's figures: setup
+10.4 ps, hold +10.7 ps, power 52.71 mW.

Top, stage by stage
-------------------

.. list-table:: SS setup and FF hold in ps, hold buffers (scan input, port, functional); the core
   clock's figures, timed on each stage's own estimate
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
   * - clock tree, with useful skew (555 buffers, 3,415 registers later)
     - -12.22
     - -90.5
     - +6.5
     - 1,448 (597, 801, 50)
   * - global route
     - -18.74
     - -99.3
     - +10.0
     - 1,551 (681, 807, 63)
   * - detailed route, extracted, before the ECO
     - -41.96
     - -1,588.7
     - +2.1
     -
   * - after the ECO's 177 swaps
     - -38.29
     - -214.1
     - +2.1
     - no hold buffer added

Placement and tree repeated top_cts_7 (4 threads) to the picosecond at the flow's 8 threads.
Global route read -18.74 ps (``u_result_store.store_room[7]``), against top_cts_7's -27.67 ps at
4 threads and release_6's -96.87 ps without useful skew, with 12 extra iterations and no overflow.

Detailed route (14 threads) took 1 h 13 min: violations after each iteration 38,729, 8,982, 8,050,
1,287, 581, 305, 254, 124, 115, 99, then 70 to 13, and 13 after the 49th. The router peaked at
45.0 GB of the machine's 47; a trial global route of about 4 GB beside it was stopped by the kernel.
The 13 markers are all metal spacing: 9 on M3 between six long-wire nets of placement's repair and
VSS shapes (at x = 136.8 to 137.0 um and x = 157.3 to 157.6 um, beside the trunk's power stacks),
and 4 on M2 between two nets and the placed partition ``u_shard1`` at its edge, x = 115.182 um,
y = 405 to 417 um, where top_route_6 had left 4 at the same x. No short.

The ECO's swaps took the routed top from -41.96 ps to -38.29 ps on 10 endpoints. Its worst hold
was +2.06 ps, so it added no hold buffer and ran no incremental route (the retry was not needed);
11 of 13 drivers over the slew limit took the fastest flavour, 8 pins stayed over.

Top sign-off
------------

The top's sign-off run (``--record``, 88 minutes, 70 of them in the slow corner's timing audit of
each mode) ended ``SIGNOFF FAIL ege_top (not signed off): 24 passed; failed: routing, lvs, slack,
clocks; open: electrical``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup -38.3 ps at SS in func, 8 of 32,044 endpoints, TNS -0.214 ns, all
       ``u_result_store.fetch_pointer`` to ``u_result_store.store_room``; hold +3.6 ps; output setup
       (``id_ready[0]``, release_5's pending row) met, so that row failed as stale
   * - clocks
     - clock-pin slew at TT 79.0 ps against 60 ps, 185 of 14,818 pins, worst
       ``u_result_store.entry_lookup[2274]/CLK``, driven by one of useful skew's 555
       ``BUFx2_ASAP7_75t_R`` with 16 registers behind it (new; release_5 passed)
   * - electrical
     - 35 pins over the 320 ps slew limit at SS (worst 427 ps at ``u_bus_station0.q[442]/D``),
       27 at TT, 37 at FF; on the pending list
   * - routing
     - the 13 spacing markers; no short, so release_5's pending row for shorts failed as stale
   * - lvs
     - clean; only the stale pending row for release_5's 9 shorts failed
   * - passed
     - lock, placement, size, design, grid, structure, crossings, equiv, macros, bench, coverage,
       parasitics, corners, power (247.8 mW), gatesim, ir, mutants, rtl, drc, constrained,
       exceptions, sdc, levels, goals

The pending list now holds the four open items with release_7's figures (setup, slew, markers and
clock-pin slew), and the three rows that release_7 passed are gone.

The project's own scripts (``make signoff``):

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - flat timing, SS
     - fail: func setup -38.29 ps (the same internal path); shift hold -8.64 ps at
       ``bus_in[224]`` to ``u_bus_station0.q[224]``; every partition boundary path met
   * - flat timing, FF
     - fail: hold -0.25 ps in func and -10.71 ps in shift at ``bus_in[231]`` to
       ``u_bus_station0.q[231]``
   * - spine offset
     - slow: the spine's registers 27 to 55 ps after the partitions' registers; fast: 5 to 31 ps
   * - scan shift and four-state, both levels
     - pass
   * - targets
     - pass, 11 of 11: partition 52.98% and trunk 53.81% utilization at freeze, SLVT 11.26% and
       15.50%, summed static drop 1.707% of VDD and 1.577% of VSS, partition clock pins within
       13.7 ps of their mean

Sign-off's own timing of the top, with the partitions as their Liberty views, meets hold on the
``bus_in`` paths; flat timing, with the partitions' netlists, misses it by up to 10.7 ps. The port
budgets count from the core clock's mean register arrival, and the flat netlist adds the
partitions' 4 x 3,322 registers, which arrive 27 to 55 ps before the spine's at SS: the mean, and
the input delay with it, moves earlier. This is reasoned from the spine offsets and not measured
path by path.

Estimate against extraction
---------------------------

``scripts/slack_correlation.py`` on this build (global route against the routed extraction before
the ECO, 4 threads): setup WNS -18.7 ps against -42.0 ps, 23.3 ps apart (limit 15 ps), mean
difference 13.9 ps over the 1,742 worst setup endpoints (limit 10 ps), routed minus estimate from
-31.3 ps to +17.7 ps (5% and 95%); hold 2.2 ps mean. It fails, as it did on top_route_6 (15.7 ps and
9.5 ps).

Fix after the run
-----------------

Useful skew's buffer is now ``BUFx4_ASAP7_75t_R`` (flow/ege_top/clock.tcl). On release_7's
placement at the flow's 8 threads the tree stage then read -12.21 ps (TNS -92.3 ps) against
-12.22 ps (-90.5 ps), with 610 buffers moving the same 3,415 registers and 1,496 hold buffers
against 1,448; on the placement estimate the worst clock pin behind a useful-skew buffer reads
67.1 ps at SS against 123.9 ps (176 pins over 60 ps at SS against 2,620). Sign-off's limit is at
TT, where release_7's worst pin read 79.0 ps against its 123.9 ps at SS here. Not yet routed.

``make signoff`` ended ``signoff: 11 passed, 3 failed`` (failed: top_signoff, flat_timing_SS,
flat_timing_FF), the views step passing in 576 s. The whole run took 4 h 50 min, of which the top's
sign-off run took 88 minutes and its detailed route 73.
