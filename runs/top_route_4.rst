Top with the ingress registers held below the id pins
=====================================================

The first routed top (run record top_route_3) missed setup by 104 ps at the ingress, because the
registers that take the shard bits stood with the issue queues in the trunk's middle, 200 um from
the id pins. The placement stage now holds ``lane_onehot``, ``lane_valid`` and each lane's shard and
parity registers (32 registers) below their lane's id pins through global placement, and the XOR
trees of the shard bits follow them there. The layout also carries the other fixes of that record:
the partition abstract's obstructions cover its outline at both stages, the routed ECO applies its
threshold-voltage swaps alone to the routed database and swaps the drivers of slew misses, and the
final stage respaces the grid's V6 cuts.

The run (top_route_4) was built by make from commit 9fb8b33 of the flow through detailed route; its
ECO and final stage read the ECO and final scripts and the SDC of commit 700717a. The SDC of commit
9fb8b33 gave the scan ports of chains 5 to 20 no budget, which the stages through detailed route
therefore did not time.

.. list-table::
   :header-rows: 1

   * - stage
     - top_route_3
     - top_route_4
   * - placement, ideal clocks
     - -15.7 ps
     - -3.2 ps
   * - after the tree
     - -82.9 ps, TNS -1.59 ns
     - -18.9 ps, TNS -0.28 ns
   * - worst path after the tree
     - ``id_data`` to ``u_ingress.lane_onehot``
     - ``u_ingress.g_lane[0].shard[0]`` to ``g_issue[1].u_issue_queue.lk_hash[23]``
   * - hold buffers after the tree
     - 11,274
     - 11,178
   * - global route
     - 0 overflow, -71.8 ps, TNS -4.04 ns
     - 0 overflow, -75.2 ps, TNS -51.7 ns

After the tree the ingress paths meet setup, and the worst paths run from the lane's shard register
at the north end through the Feistel network to the issue queues in the middle. The global-route
stage's own report, on global-route parasitics, reads worse than the placement and the routed
extraction have done on every top so far (run record top_route_2), here in the gradient dispatch
(``u_grad_dispatch.room``); the routed extraction below is the figure that counts.

Detailed route was at 2 violations after 43 iterations and about 75 minutes (the machine also ran
a sign-off run and CI) when this record was written; it was still at 2 violations in its 53rd
iteration when the session that ran it ended, which stopped it. Its ECO, GDS, sign-off run and flat
timing never ran. The next layout was built from a clean checkout instead, with the grid and
abstract changes that followed (run record release_1).
