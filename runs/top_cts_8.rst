Trial top_cts_8: the clock gates' shared test-enable nets split before routing
==============================================================================

Cause (run record release_9): the tree stage copies every clock gate to clusters of at most 16
registers, and each copy's SE pin goes onto its gate's test-enable net (``scan_en | test_mode``).
One such net then held 83 SE pins of ``g_issue[1]`` and the result store and one buffer behind a
BUFx16f, with 31.6 fF of wire; routed, 17 of its pins read 322 to 338 ps at FF against the 320 ps
limit. The routed ECO can only change the driver's flavour, and electrical repair before routing
left the net (global route estimated 297.5 ps, above the 256 ps repair aim).

Fix (``flow/common/cts.tcl``, ``split_test_enables``; settings in ``flow/ege_top/clock.tcl``): right
after the copies, the SE loads of every net with more than 24 of them are split into clusters of at
most 24 pins within 40 um (width plus height), each behind a BUFx4 at its cluster's centre. The net
holds a mode value: both sign-off modes fix ``scan_en`` and ``test_mode`` by case analysis, so no
sign-off path runs through it.

Run: the top's tree and global route stages of the flow with the change, at 8 threads, by hand in a
scratch clone, from release_10's placement and partition views (release_10: clean clone of 7d7aafa,
run beside it). Figures on each global-route database, timed in a session of its own with the func
SDC as sign-off reads it (case analysis on), both corners, placement-estimated wires:

.. list-table::
   :header-rows: 1

   * - figure
     - release_10 (no split)
     - trial
   * - test-enable buffers added at the tree
     - 0
     - 117 on 8 nets
   * - clock-gate SE nets / nets with more than 24 SE loads
     - 42 / 24 (largest 99 loads)
     - 117 / 0
   * - worst slew at a clock-gate SE pin, SS
     - 184.0 ps (``net23147``, 52 loads)
     - 94.4 ps (24 loads)
   * - setup WNS, func, SS
     - +10.12 ps (``u_ingress.g_lane[1].parity``)
     - +3.40 ps (``u_ingress.g_lane[0].shard[1]``)
   * - hold WNS, func, FF
     - +9.22 ps
     - +9.58 ps
   * - hold buffers at global route (scan input, port, functional)
     - 1,575 (773, 748, 54)
     - 1,568 (767, 743, 58)

The setup figures differ by placement noise on the ingress input paths (review finding L3); the flow's
own global-route report, with the mode pins free, reads -16.22 ps and -48.64 ps on a flow-only path
(``core_rst_n`` to ``id_ready[0]`` through the reset bypass), which neither sign-off mode has. The
trial was not routed; the routed slew figure waits for a release.
