Trial top_grt_6: less M2 and M3 in global route beside the west partitions' east edges
=======================================================================================

Cause (run records release_12 and top_route_8): beside the east edge of ``u_shard0`` and
``u_shard1`` (x = 115.182 um) the first M3 track (x = 115.209 um) has no legal via to M2, because
the via's M2 pad ends 13 nm from the partition's obstruction. The M4 tracks there carry the
partition's pins. Where the trunk's north-west corner is full, detailed route still ran
``bus_center[373]`` 22 um along that track and jogged to M2 at both ends, which left the two
markers of release_12, and an M2 obstruction over the pads did not stop it (top_route_8). Global
route counted the column beside the edge as having the same M2 and M3 as any other, so it sent
as many vertical nets along the edge as elsewhere.

Change: global route gives the gcells of a 1 um column beside each west partition's east edge,
over the partition's height, an adjustment of 0.6 on M2 and M3, against the flow's 0.5 on M2 and
0.3 on M3 everywhere (``edge_column_adjustment`` in the top's routing settings, applied in the
global-route stage).

Run: a scratch clone of 8900b68 with the change, by hand, on release_12's clock-tree database and
partition views. The global-route stage ran at 5 threads and detailed route at 6 threads, where the
flow runs 8 and 14, so neither repeats what a release would give.

.. list-table::
   :header-rows: 1

   * - figure
     - release_12 (8 and 14 threads)
     - trial
   * - global route overflow
     - 0
     - 0
   * - global route wire length
     - 1,176,873 um
     - 1,179,359 um
   * - setup WNS after the global-route stage's repair (SS)
     - -35.08 ps
     - -25.56 ps
   * - hold WNS (FF)
     - +8.38 ps
     - +10.04 ps
   * - hold buffers (scan input, port, functional)
     - 1,252 (476, 688, 88)
     - 1,241 (478, 680, 83)
   * - detailed route violations by iteration
     - 28,479, 6,283, 5,431, 247, 11, 8, 8, 2, and 2 up to the cap of 50
     - 29,348, 6,208, 5,427, 332, 88, 15, 10, 10, 1, 1, 1, 0
   * - detailed route
     - 30 min at 14 threads, peak 12.9 GB
     - 56 min at 6 threads, peak 11.7 GB, ended after the 12th iteration

The one violation of the 9th to 11th iterations was an M3 short between VDD and ``net23099`` at
(158.15, 402.30) um, beside the east partitions' edge, which the 12th iteration cleared. No marker
came near the west edges.

The routed ECO on the trial's route (6 threads, with the ECO constraints of release_13) read setup
-28.21 ps and hold -2.15 ps, swapped 85 cells to a faster threshold voltage (setup +10.00 ps) and
added 4 hold buffers, and its incremental route ended with no violation after 4 iterations.

The same stages were then run by hand from commit 144f4af, which has the change in the flow, in a
scratch build at the flow's thread counts (global route and ECO at 8, detailed route at 14) on
release_13's tree, which is release_12's. Global route and detailed route gave the same figures as
the trial, iteration by iteration (no violation after the 12th iteration, 38 minutes), and so did
the ECO (85 swaps, 4 hold buffers, no violation after 4 iterations of its incremental route). The
final stage's report read setup +9.82 ps and hold +3.31 ps with 1,245 hold buffers (478 on scan
inputs, 684 from input ports, 83 functional), against release_13's +9.40 ps and +4.33 ps.

Sign-off on that scratch build, only its routing, slack, electrical and parasitics checks
(``signoff run signoff/ege_top.toml --only routing,slack,electrical,parasitics``, with the partition's
files of release_13 and the top's GDS merged by the flow's command): no router violation, short or
open, setup +9.72 ps (func, SS, ``id_data[44]`` into ``u_ingress.g_lane[0].shard[1]``), hold +5.23 ps
(FF, ``grad_data[50]``), no pin over the slew or capacitance limit. The routing check failed only
on the pending row for the markers, under which nothing failed any more, and the row was then
removed from the project's pending list. The other checks, among them DRC, LVS, IR, clocks and the
bench, were not run on this build, and the change has not been through a release.
