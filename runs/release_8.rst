Eighth release run from a clean checkout
========================================

``make signoff`` ran on a clean clone of commit e969b22 with an empty build folder, started at 09:24,
with a copy of the specification's locked limits beside the clone. At 10:16, while the top's tree
stage ran and before its global-route stage started, the clone was moved to commit 89be0be, which
takes out a last slew repair at global route that two trials had just shown to cost 78 ps (run record
top_grt_4). The move changes only that block of ``flow/common/grt.tcl``, which sets nothing for the
partition, and the top's setting for it in ``flow/ege_top/clock.tcl``, which the tree stage does not
read, so every database of this run is the one that a clean run of 89be0be would build. It is
recorded here because the run is, strictly, not one ``make signoff`` from a single clean checkout.
An earlier start at commit 44062b5 was stopped in the top's tree stage for the same reason.

Against release_7 the flow changes in three places: the result store's leave decision and fill
(review finding L11, RTL with no register or function changed, proved equal by
``scripts/rtl_equiv.sh``), useful skew's buffer ``BUFx4_ASAP7_75t_R`` instead of ``BUFx2`` (review
finding L9), and the bus inputs' hold budget held 20 ps short in the flow's SDC only, for release_7's
flat-timing miss.

Partition
---------

Layout 19 minutes. Sign-off (``--record``) ended ``SIGNOFF PASS ege_shard: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, record`` with release_7's figures: setup +10.4 ps, hold
+10.7 ps, power 52.71 mW.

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
     - -6.30
     - -53.0
     - +9.0
     - 0
   * - clock tree, with useful skew
     - -7.07
     - -102.8
     - +7.0
     - 1,379 (474, 859, 46)
   * - global route
     - +0.47
     - 0
     - +9.1
     - 1,496 (564, 863, 69)
   * - detailed route, extracted, before the ECO
     - -14.42
     - -1,167.6
     - +2.4
     -
   * - after the ECO's 81 swaps
     - -6.55
     - -13.0
     - +2.4
     - no hold buffer added

Global route met setup for the first time at the top, with no overflow and no pin over the slew
limit at its end. The result store is no longer among the worst paths at any stage. The worst routed
paths run from the ingress shard bits (``u_ingress.g_lane[3].shard[0]``) into the issue queues' entry
hash registers (``g_issue[1].u_issue_queue.g_entry[1].hash[11]``), the ingress cycle of review
finding L3.

Detailed route (14 threads) took 51 minutes of router time and 55 for the stage, peak 38.2 GB: violations after each iteration 35,786,
8,156, 7,413, 808, 331, 245, 137, 110, 84, 57, then 50 to 6, and 6 after the 49th. The 6 markers are
all metal spacing, 4 on M3 between signal wires and VSS under the trunk's M7 straps (x = 137.0 to
157.6 um, y = 48.9 to 65.6 um) and 2 on M2 between net ``_11545_`` and ``u_shard1`` at its edge
(x = 115.182 um, y = 405.6 and 410.3 um). No short. Run record top_pdn_1 finds the cause of the M3
kind and routes the same global route with none.

The ECO's swaps took the routed top from -14.42 ps to -6.55 ps. Its worst hold was +2.38 ps, so it
added no hold buffer and ran no incremental route. No driver was over the slew limit.

``scripts/slack_correlation.py`` on this build: global route +0.5 ps against the routed extraction's
-14.4 ps before the ECO, 14.9 ps apart (inside 15); over the 1,744 worst setup endpoints the mean
difference is 11.1 ps (outside 10), the routed side 4.4 ps worse on average, 5% and 95% of the
difference at -32.3 and +16.9 ps. Hold: 9.1 against 5.1 ps, mean 2.3 ps. The check fails on the mean.

Top sign-off
------------

The top's sign-off run (``--record``, 110 minutes) ended ``SIGNOFF FAIL ege_top (not signed off): 25
passed; failed: clocks, electrical; open: routing, slack``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup -6.5 ps at SS in func on 3 of 31,906 endpoints, TNS -13.0 ps, from
       ``u_ingress.g_lane[3].shard[0]`` to ``g_issue[1].u_issue_queue.g_entry[1].hash[11]``; hold
       +5.1 ps; on the pending list (release_7's row, whose text no longer describes the path)
   * - routing
     - the 6 spacing markers; no short; on the pending list
   * - clocks
     - every item passes: clock-pin slew 37.1 ps at TT, port skew 42.7 ps on ``core_clk`` at SS
       (limit 50 ps); the check fails only on release_7's stale pending row
   * - electrical
     - every item passes: no pin over the slew limit (worst 306.5 ps against 320 ps at
       ``u_bus_station2.q[370]/D``); the check fails only on release_7's stale pending row
   * - passed
     - lock, placement, size, design, grid, structure, crossings, equiv, macros, bench, coverage,
       parasitics, corners, power (246.5 mW), gatesim, ir (1.43% and 1.31%), lvs, mutants, rtl,
       drc, constrained, exceptions, sdc, levels, goals

The pending list now holds two rows with release_8's figures (setup and markers), and the two stale
rows are gone.

The project's own scripts (``make signoff``):

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - flat timing, SS
     - fail: func setup -6.55 ps (the same path); shift hold +22.0 ps; every partition boundary path met
   * - flat timing, FF
     - pass: hold +5.14 ps in func and +0.09 ps in shift
   * - spine offset
     - slow: the spine's registers 29.2 to 32.6 ps after the partitions' registers; fast: 9.9 to 12.7 ps
   * - scan shift
     - pass at both levels (21 chains at the top, 28,104 flops)
   * - four-state
     - pass at both levels
   * - targets
     - pass, 11 of 11: utilization at freeze 52.98% and 53.90%, SLVT 11.26% and 16.13%, partition
       clock pins within 1.7 ps of their mean, summed drop 1.706% and 1.576%

The bus inputs' flow-only hold budget took flat timing's shift-mode hold at ``bus_in`` from -10.71 ps
to a pass, with 0.09 ps to spare at FF, so the margin left is thin.

The whole run took 4 h 54 min from 09:24 and ended ``signoff: 12 passed, 2 failed`` (the top's
sign-off and flat timing at SS), after ``make views`` had written the hand-off views (642 s).
