Third release run from a clean checkout
=======================================

``make signoff`` ran on a clean clone of commit c4da8ca with an empty build folder, started at
18:18. The flow is release_2's apart from the top's detailed route, which now ends after 50
iterations. The partition, the top's placement, tree and global route repeated release_2 to the
picosecond.

The top's routed ECO then stopped on ``[ERROR GRT-0116] Global routing finished with congestion``.
Its extraction read a worst hold slack of +4.7 ps, under the ECO's margin of 8 ps, so the stage
placed 26 hold buffers and reopened the global route, and that route saw the partitions blocked on
every layer, M7 included, where the top's wires already run. Every later step failed for want of
the top's database. Incremental routing at the top had also stopped on DRT-1231 in trials (run
record top_eco_2). Commit 7b9bd6c gives the top's ECO no hold margin, so that it adds cells only
for a real hold miss. The clone was checked out at that commit and ``make signoff`` ran again on the
same build folder at 22:53. The partition's ECO stage ran again because its script changed and
wrote the same database byte for byte, so no later stage of the partition ran again. The top
restarted at its ECO.

Partition
---------

Layout 25 minutes. Both sign-off runs of the partition (one in each pass, with ``--record``) ended
``SIGNOFF PASS ege_shard: 27 passed`` with the figures of run shard_signoff_6 (setup +9.9 ps,
hold +5.1 ps).

Top, stage by stage
-------------------

Setup at SS and hold at FF, in ps; placement and tree on placement parasitics, global route on
global-route parasitics, the ECO on its own extraction of the routed database.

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
     - as release_2
   * - clock tree and repair
     - 18
     - -33.5
     - -0.92 ns
     - +11.8
     - as release_2
   * - global route
     - 35
     - -39.7
     - -8.19 ns
     - +15.0
     - as release_2, no overflow
   * - detailed route
     - 94
     - n/a
     - n/a
     - n/a
     - 50 iterations, 3 markers left
   * - routed ECO, before swaps
     - 
     - -93.8
     - -36.2 ns
     - +4.7
     - 2,234 failing endpoints
   * - routed ECO, after swaps
     - 10
     - -52.0
     - -13.1 ns
     - +4.7
     - 912 cells to a faster threshold voltage, 43 slew drivers to SLVT; 1,202 failing endpoints

Detailed route
--------------

Markers every fifth iteration: 528, 180, 35, 31, 17, 10, 9, 6, 7 and 3 at the 50th (release_2
reached 3 at the 45th without the cap). The three left are in the north of the die:

.. code-block:: text

   violation type: Metal Spacing
       srcs: inst:u_shard1 net:net19133
       bbox = (115.0740, 402.9840) - (115.0870, 403.0020) on Layer M2
   violation type: Metal Spacing
       srcs: inst:u_shard1 net:net19133
       bbox = (115.0740, 408.4200) - (115.0870, 408.4380) on Layer M2
   violation type: Short
       srcs: net:u_grad_dispatch.g_lane\[1\].lane_clk net:VDD
       bbox = (147.6490, 407.1430) - (147.6540, 407.1770) on Layer M3

Two are one top net's M2 wire 13 nm from the north-west partition's edge (x = 115.074 um), the
third a gated clock's M3 wire on a VDD shape of the grid in the trunk. An incremental route can't
clear them at the top (run record top_eco_2), so they go to sign-off's DRC.

Setup on the routed database
----------------------------

The routed extraction reads 54 ps worse than global route. The worst paths are still the shard bits
from ``u_ingress.g_lane[1].shard[1]`` (at the north edge) to the Feistel hash of
``g_issue[2]`` and ``g_issue[3]``; on the routed wires their long buffer stage takes 139 ps
(``place14694``, 135 ps at global route). The global route that puts the tenth of the nets with the
least slack on the layers of least resistance (run record top_grt_1, committed after this run's
checkout) is aimed at this stage.

Sign-off and the project's own scripts
--------------------------------------

The top's sign-off run (with ``--record``, 64 minutes) ended ``SIGNOFF FAIL ege_top: 23 passed;
failed: routing, ir, lvs, slack, electrical``. Setup -52.0 ps at SS (840 endpoints, the same paths
and figure as the ECO's extraction), hold +7.9 ps, clocks and DRC pass. Slew: 52 pins over 320 ps at
SS (worst 422 ps). Static drop on VDD 2.13% against the top's 2.0%, at ``u_shard2``. The routing and
LVS misses are the three router markers above. The lock comparison did not apply in the clone's
folder. Flat timing, the top's gate simulations and the target check were still running when this
record was written, and their results are not recorded here.
