Thirteenth release run, on release_12's build
=============================================

``make signoff`` started at 00:44 on release_12's clone, advanced to commit ced7604, with a copy of
release_12's build folder. The stage runner redoes a stage only when the content of its inputs or
its command changes, so the partition's layout and the top's stages up to detailed route were taken
from release_12 unchanged. Their inputs are the same files. A first start at d293995 had an M2
keep-out in the route stage, which was stopped in its 26th iteration (run record top_route_8), and
the route stage then went back to release_12's inputs and its database. The top's routed ECO and
everything after it ran again. Against release_12 the ECO repairs hold to the top's constraints
with ``grad_valid``'s hold budget 10 ps shorter (``constraints/ege_top_eco.sdc``). Before the top's
sign-off started, the clone was advanced to b16619c, which adds the longer test=core_reset and
document changes that no stage reads.

Partition
---------

Sign-off (``--record``) ended ``SIGNOFF PASS ege_shard: 29 passed`` in 1,040 s: setup +10.4 ps, hold
+10.7 ps, as in release_12.

Top, stage by stage
-------------------

Placement, the tree, global route and detailed route are release_12's (run record release_12):
detailed route left 2 M2 markers on ``bus_center[373]`` at ``u_shard1``'s edge.

The routed ECO read setup at -30.42 ps and hold at -2.92 ps on its extraction. The threshold-voltage
swaps (80 cells) took setup to +10.13 ps, one slew driver went to SLVT, and hold repair added 3
buffers, against 2 in release_12. Its worst hold endpoint before repair was
``u_grad_dispatch.beat_valid[2]``, at -2.92 ps under the shorter budget. The incremental route
passed at the first attempt in 24 minutes (peak 15.6 GB) and kept the same 2 markers, at y = 385.13
and 407.65 um, to its last iteration. The final stage's report read setup +9.40 ps and hold +4.33 ps,
with 1,255 hold buffers (476 on scan inputs, 691 from input ports, 88 functional).

Top sign-off (``--record``, 104 minutes, on a machine shared with two trials)
------------------------------------------------------------------------------

``SIGNOFF OPEN ege_top (not signed off): 27 passed; open: routing, goals``. Every check that is not
open passed. Frozen, rebuilt, antenna, faults and record do not apply.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, worst over modes and corners
     - +8.40 ps (func, SS, ``id_data[17]`` into ``u_ingress.g_lane[0].shard[1]``)
   * - hold, worst over modes and corners
     - +4.33 ps (FF)
   * - port skew on ``core_clk``
     - 39.9 ps at SS, 31.1 ps at TT, 26.4 ps at FF (limit 50 ps), 0 of 2,153 port registers over
   * - clock-pin slew at TT
     - 52.4 ps (limit 60 ps) on 14,821 pins
   * - slew and capacitance
     - no pin over; worst slew 313.1 ps at SS (limit 320 ps)
   * - static drop
     - 1.562% of VDD, 1.415% of VSS (limit 2.0%)
   * - power
     - 257.8 mW on test=workload, of which the memories 218.1 mW
   * - DRC
     - 0 judged violations, on 247 of the die's 1,232 windows; 228,756 markers in the 19 rules that
       stock blocks break too, not judged
   * - coverage
     - 98.4% of lines, 97.5% of branches
   * - mutants
     - 96.7% of all (29 of 30), 90.0% of control; survivors 26 (all), 95 and 102 (control)

Setup reads 4.6 ps better than release_12's +3.81 ps on the same placement and route, after a
different set of hold buffers and the incremental route around them. The power is higher than
release_12's 245.4 mW because test=workload now runs 10,000 cycles on the balanced pool.

Open items:

- routing: the 2 M2 markers above, under their pending row.
- goals: lookup latency 11 cycles against at most 10, under its pending row. The other six goals
  pass (lookup rate 3.284, peak rate 4, bus latency 3, gradient rate, die area 120,690 um2).

Mutant 17 (the counters' carry flop left out of the core reset) was caught by test=core_reset, which
now resets the core at the edges around the one after LOOKUPS' lower half wraps.

Own scripts (release steps of ``make signoff``)
-----------------------------------------------

.. list-table:: flat timing (``scripts/flat_timing.py`` with sign-off's extractions of both levels)
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - hold WNS
     - verdict
   * - func, SS
     - +9.40
     - +28.55
     - pass
   * - shift, SS
     - +7,220.27
     - +29.94
     - pass
   * - func, FF
     - +180.16
     - +4.33
     - pass
   * - shift, FF
     - +7,538.21
     - +3.09
     - pass

Every path across a partition boundary met. Release_12's miss, hold -0.70 ps from ``grad_valid[2]``
at FF in shift mode, is met. The spine offset: the spine's registers sit 15.2 to 19.3 ps after the
partitions' registers at SS and 1.2 to 4.5 ps after them at FF, as in release_12.

Scan shift and four-state simulations passed at both levels (the top's scan shift in 552 s). The
target check passed its 11 targets: utilization at freeze 52.98% in the partition and 54.38% in the
trunk, SLVT share 11.26% and 14.03%, channels 9.96 um, aspect ratio 1.600:1, bus latency 3 stages,
partition clock pins within 2.0 ps of their mean at SS and 1.7 ps at FF, and static drop summed over
the levels 1.881% of VDD and 1.739% of VSS (partition 0.319% and 0.324%).

The views step passed, and ``make signoff`` ended ``signoff: 14 passed, 0 failed``.

What failed or went unchecked
-----------------------------

- Routing: the 2 M2 markers above (pending row).
- Goals: the lookup latency of 11 cycles (pending row).
- DRC ran on sign-off's sample of 247 windows, not on the whole die.
- The correlation check was not run on this build.
- The partition's layout and the top's stages up to detailed route were not run again: they are
  release_12's, taken by the stage runner because their inputs did not change.
