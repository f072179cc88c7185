Issue queues at the north end of the trunk
==========================================

Release_5's worst setup path runs from the ingress shard register under the id pins,
``u_ingress.g_lane[1].shard[0]``, to ``g_issue[3].u_issue_queue.lk_hash[6]``, and misses by 102.0 ps
on sign-off's extraction. Read on that extraction it is made of:

.. list-table:: worst path of release_5 at SS, in ps
   :header-rows: 1

   * - part
     - delay
     - note
   * - launch clock at the ingress gate copy
     - 424.8
     - capture clock about 60 ps later
   * - clock to output
     - 73.2
     - SDFHx1, fanout 2
   * - flight south
     - 235.3
     - three buffers, ``place14702`` (BUFx10) drives 53.8 fF, 82.9 ps of wire and 249 ps of slew at the next
   * - whitening and four Feistel rounds
     - 533.9
     - 16 XOR levels
   * - queue select
     - 156.4
     - AO22, AO221, AO21
   * - setup and uncertainty
     - 60
     -

1,593 of release_5's 2,012 failing endpoints are on this path family (1,370 to the queue entries, 223 to
``lk_hash``). The select paths from the same register also miss: ``room`` by 12.1 ps, ``count`` by
23.3 ps and the entries' gate-copy enables by 58.6 ps.

The cycle before the ingress register has no room for the flight. The id ports' paths to the shard
registers pass an 8-level XOR tree and meet by about 15 ps, and the plain id bits to ``x``, whose
registers sit in the middle of the trunk, miss by 13.1 ps (input buffer and 325 ps of wire). A copy of
the shard bits registered beside the hash, proposed as an RTL change, was withdrawn after its design
review showed this (Matara-EGE design review, section Review of a second shard register).

Trial: issue queues held north
------------------------------

The only cycle with slack for the flight is the issue register's link to the partitions (flat timing
of release_5: more than +229.5 ps on every boundary path). The trial held the 2,604 registers of the
four issue queues in a 40 um band under the ingress registers through global placement, one column a
queue, so that the hash and the select would follow them north. Both placements ran on the same
floorplan at commit 5427c3b's flow (fitted wire capacitance, partition 115.182 um wide).

.. list-table:: top placement, SS setup and FF hold on placement parasitics, in ps
   :header-rows: 1

   * - placement
     - WNS
     - TNS
     - hold
     - worst path
   * - free (flow)
     - -9.5
     - -52.8
     - +9.6
     - ingress shard bits to ``g_issue[3].lk_hash[29]``
   * - issue queues held north
     - -80.1
     - -508.9
     - +8.9
     - ``grad_data[57]`` to ``u_grad_dispatch.g_lane[0].value[57]``

The band took the space of the gradient dispatch, whose lane registers moved away from the
``grad_data`` pins, and the gradient input paths failed by up to 80 ps. The trial was taken out of
the flow. On the free placement the worst path's make-up is 186 ps of flight, 584 ps of whitening
and rounds and 120 ps of select. The rounds were written as a single XOR chain each, four levels a
round; grouped as a balanced tree (same function, proved by a SAT miter) they take three, which is
the change the next run carries.
