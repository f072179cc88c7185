Second release run from a clean checkout
========================================

``make signoff`` ran on a clean clone of commit b509cfe with an empty build folder. It is the first
layout with the top's M7 pairs of 0.544 um every 10.24 um, a pair 1.2 um inside each edge of the
trunk's rows. In run record top_route_3 the worst static drop of every band of the trunk stood at
the rails' ends on its edges (VDD on the west edge, VSS on the east), where the M1 and M2 rails are
fed from one side by a stack about 6 um away, since the next straps stand over the partitions and
no rails run there. The 5.4 um pitch of release_1 had put nine M2-to-M7 stack columns across the
trunk instead of four, and its detailed route stopped converging. This grid has five. The
partition's M6 stubs are blocked as in release_1.

The run was stopped in detailed route at 16:38, when it could no longer reach sign-off within the
session. No sign-off row of the top came from it.

Partition
---------

The partition rebuilt identical to run shard_signoff_6, and its sign-off run (with ``--record``)
ended ``SIGNOFF PASS ege_shard: 27 passed`` with the same 18 figures as ``runs/signoff.csv`` (setup
+9.9 ps, hold +5.1 ps). Layout 20 minutes, sign-off run 8 minutes beside the top's layout.

Top, stage by stage
-------------------

Setup at SS and hold at FF, in ps; placement and tree on placement parasitics, global route on
global-route parasitics.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - setup WNS
     - setup TNS
     - hold
     - note
   * - placement
     - 12
     - -2.35
     - -0.014 ns
     - +10.5
     - identical to release_1
   * - clock tree and repair
     - 36
     - -33.5
     - -0.92 ns
     - +11.8
     - identical to release_1 (11,371 hold buffers)
   * - global route
     - 34
     - -39.7
     - -8.19 ns
     - +15.0
     - 0 overflow, M7 40.4%; release_1 read -80.2 ps and -19.7 ns here
   * - detailed route
     - 112
     - n/a
     - n/a
     - n/a
     - stopped in iteration 52 with 3 markers

Detailed route
--------------

The markers fell from 43,180 after the first pass to 40 by iteration 12, 11 by iteration 22, 6
by iteration 35 and 3 by iteration 45 (two M2 spacing, one M3 short), and they stayed at 3 or 4 through
iteration 51. Most iterations took seconds, iterations 45 and 47 about nine minutes each, and
iteration 52 had run for more than 30 minutes when the run was stopped. With the 5.4 um pitch
(release_1) the count had stayed between 44 and 203 from iteration 16 on. The grid was the cause
of that run's failure to converge, not the partition's M6 stubs, which both runs block.

Detailed route now ends after 50 iterations and writes a marker report every fifth, so a release
run has a bounded time; markers left go to sign-off's DRC.

Not run
-------

The top's ECO, final stage, GDS, sign-off run, flat timing, gate simulations and target check did
not run. The static drop of the new grid has not been measured. The marker report with locations
is written only at the end of detailed route, so the places of the last three markers are not
known.
