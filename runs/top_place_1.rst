Top placement on the derived floorplan
======================================

These runs place ``ege_top`` on the derived floorplan (partitions 115.074 x 198.720 um, trunk 44.496 um, die 274.6 x 439.4 um) with the partition abstract of run shard_place_2, the revised hash, 12-deep gradient queues, the ID pins over the trunk and the balanced channel halves.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - worst setup slack, slow corner, ideal clocks
     - outcome
   * - top_place_2
     - timing-driven global placement
     - -30.6 ps (TNS -41 ps, 3 endpoints), hold -0.5 ps
     - placed; floorplan check passes (utilization 0.568, 1.600:1, 21 chains)
   * - top_place_3
     - the same stages after the assertion guards and the clear-sequence fix in the RTL
     - -89.6 ps
     - placed; the worst paths are the ready outputs
   * - top_place_4
     - port registers of the north lanes fenced into a 40 um band at the north end, with the gradient queues caught by the name pattern
     - none
     - global placement diverged (GPL-0305) with the band overfilled
   * - top_place_5
     - the fence narrowed to the 640 port registers, untimed global placement, density 0.70
     - none
     - global placement diverged at its first iteration inside the region (GPL-0304)

A later trial, not in the table's committed stages, placed the 640 port registers by script in the rows of a 12 um band at the north end and held them there before timing-driven placement. Repair then started from -487 ps over 5,575 endpoints, because the hash and the issue-queue writes behind the ingress register now had to reach the centre of the trunk in the same cycle; the trial was stopped and the script was not kept.

The latest committed stages give run top_place_6 at -115.2 ps (TNS -0.35 ns, hold -3.0 ps at the fast corner), again at ``id_ready``.

The worst path of top_place_3 runs from the ingress register's shard bits through the per-shard lane count and the room check to ``id_ready[2]``::

   65  u_ingress.g_lane[2].shard[1]/QN
  485  _77269_/Y (AND4x1)            logic at (129.9, 169.3) um
  618  wire128/Y (BUFx16f)           wire buffer at (120.4, 322.6) um
  660  id_ready[2] (out)             pin at (120.5, 439.2) um
  slack -89.6 ps against the 400 ps output budget

Timing-driven placement had left the admission logic near the die centre, with the issue queues it shares registers with, 270 um from the ID pins, so 145 ps of the path is wire to the port. The fence was meant to hold the port registers next to their pins, and both attempts stopped in the placer. The stages of this landing therefore keep the unfenced timing-driven placement of top_place_2. The ready path is the known risk of the plan's review (R3): its own 400 ps budget leaves no room for the length of the trunk.

Fix in the RTL (run top_place_7)
--------------------------------

The admission shared the lane registers with the hash, and those registers follow the hash and the issue queues to the middle of the trunk. The ingress now keeps a second, 16-flop copy of the lanes taken, decoded by shard, which only the admission reads. With nothing else pulling them, the copy and the admission logic are placed next to the ready pins, and the room bits of the issue queues and the store, which arrive from the middle of the trunk, enter the logic only at its last gates.

.. list-table::
   :header-rows: 1

   * - figure
     - top_place_6
     - top_place_7
   * - worst setup slack, slow corner
     - -115.2 ps (``id_ready[2]``)
     - -4.0 ps (``id_data[185]`` to the copy's flops)
   * - total negative slack
     - -350 ps
     - -8.9 ps
   * - worst hold slack, fast corner, ideal clocks
     - -3.0 ps
     - -4.1 ps
   * - cells, SLVT share
     - 57,640, 12.0%
     - 58,688, 10.5%
   * - trunk utilization
     - 0.559
     - 0.571

All twelve testbench runs pass with the same figures after the change. The global route of the top was started on top_place_6 and stopped after more than an hour in its overflow iterations, so the track budget is still to be judged by a global route that finishes.
