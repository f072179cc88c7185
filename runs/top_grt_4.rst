A last slew repair at global route, tried and taken out
=======================================================

Release_7's global route ended with 21 pins over the 320 ps slew limit at SS on its own estimate
(up to 484 ps at ``u_bus_station0.q[434]/D``, 454 ps at ``_72222_/A``), and the routed top kept them:
sign-off counted 35 pins over the limit. The first repair at this stage runs before timing repair
and fixed the 153 misses that it found; the ones left were made afterwards by setup and hold
repair and the detailed placement that follows each. The other misses at sign-off were the
test-enable pins of the issue queues' gate copies, at 244.7 ps on the global-route estimate and
330.6 ps routed (net ``net23780``, 69 loads behind one ``BUFx16f_ASAP7_75t_R``).

A block at the end of ``flow/common/grt.tcl`` ran ``repair_design`` once more on the final global
routes, followed by detailed placement and an incremental global route. Both trials ran on release_7's
tree database (``4_cts.odb`` of run release_7) at 4 threads, by hand, with the flow of commits
44062b5 and e969b22.

.. list-table:: global route of release_7's tree, SS setup and FF hold in ps
   :header-rows: 1

   * - run
     - last repair
     - slew misses found, buffers inserted
     - WNS
     - TNS
     - hold WNS
   * - release_7
     - none
     - none
     - -18.74
     - -99.3
     - +10.0
   * - grt1
     - slew margin 35%
     - 511 in 403 nets, 636 buffers
     - -94.56
     - -39,663
     - +2.7
   * - grt2
     - slew margin 20%
     - 61 in 59 nets, 58 buffers
     - -96.32
     - -50,527
     - +8.5

The damage does not come from the buffers themselves. In grt2 the worst paths start at the gradient
lanes' value registers (``u_grad_dispatch.g_lane[0].value[7]``), whose output net now carries 21.5 fF
with a 275 ps transition, 172 ps of clock to output against 94 ps on the same path in release_7.
The net's fanout buffer ``place19116`` stood at (158.49, 416.61) um in release_7 and at
(158.00, 389.07) um after the last detailed placement, 27.5 um south. The north-east corner of the
trunk is full (run record top_cts_6 and review finding L6), so legalizing even 58 new cells there
pushed existing ones tens of microns, and every such move lands on a path that was timed before.

The block is out of the flow again (commit 89be0be), and ``flow/common/grt.tcl`` is as in release_7.
Slew at the top stays open until the north-east corner has room (review finding L6), or until the
routed ECO can buffer (review finding L7).

grt1 also held the bus inputs' hold budget 20 ps short in the flow's SDC (commit 44062b5, for the
flat-timing miss of release_7): it added 22 hold buffers on input-port paths (829 against 807),
which is kept.
