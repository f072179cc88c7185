Trial top_cts_9: port registers moved into sign-off's window after the tree
===========================================================================

Cause (run record release_9): sign-off holds every register on a port path within 50 ps of the
registers' mean clock arrival. Release_9's routed top had 9 of 2,154 port registers of ``core_clk``
over at SS, the worst ``g_issue[2].u_issue_queue.room[2]`` at 345.8 ps against a mean of 407.8 ps.
On release_10's tree database (the same tree as release_9's: +0.78 ps, 1,452 hold buffers) the
registers named below hang directly on the spine's tap trees (``clkbuf_6_*__f_clock_spine_l3_*``
leaves, BUFx12f), ungated, while most registers sit behind a clock-gate copy or behind the buffers of
useful skew, which raise the mean. ``room[2]`` read 47.0 ps early after the tree, 62.0 ps routed: the
route adds about 15 ps.

Fix (``flow/common/port_window.tcl``, called by the tree stage after useful skew and before the
timing repair; settings in ``flow/ege_top/clock.tcl``): each round measures every register's clock
arrival with sign-off's own measure (``::clock_arrival::measure``, from the file that the SDC
sources) and puts the port registers more than 35 ps before the mean at SS behind a BUFx4 between
their leaf net and their clock pins, one buffer per leaf net, where the launched paths keep 30 ps of
setup beyond the buffer's 20 ps and the captured paths at least -10 ps of hold, which the stage's
hold repair then restores. Up to three rounds. The mode pins and the core reset are left out of the
port paths: the flow leaves them free, they reach every flop, and sign-off holds them by case
analysis (the reset bypass is bounded without hold); with them in, every register counted as a port
register.

Run: the step applied by hand, at 8 threads, to release_10's tree database (release_10: clean clone
of 7d7aafa), in a session of its own with the func SDC as the flow reads it (mode pins free), both
corners, placement-estimated wires:

.. list-table::
   :header-rows: 1

   * - figure
     - release_10's tree
     - aim 42 ps, 2 rounds
     - aim 35 ps, 3 rounds (in the flow)
   * - mean arrival of ``core_clk`` at SS
     - 370.8 ps
     - 372.6 ps
     - 373.0 ps
   * - port registers more than the aim early at SS
     - 28 over 42 ps, 203 over 35 ps (worst -47.1 ps ``u_control.u_core_ctrl.core_hold``, -47.0 ps ``g_issue[2].u_issue_queue.room[2]`` and ``room[8]``)
     - 4 over 42 ps after the last round (worst -42.7 ps)
     - none (worst -34.8 ps)
   * - buffers
     - 0
     - 12
     - 53
   * - setup WNS, flow mode
     - -9.40 ps
     - -0.97 ps
     - -1.39 ps
   * - hold WNS, flow mode, before the repair that follows
     - +8.43 ps
     - -4.85 ps
     - -11.09 ps

No port register was more than 40 ps from the mean at either corner after the 35 ps run. The flow-mode
setup figures are those of the flow-only reset bypass path. The trial was not carried through global
route or routing, so its routed port skew and the hold buffers that it costs are not yet known.

The flow's own tree stage at commit ad219c2 (test-enable split and port window both in), run by hand at
8 threads from release_10's placement in a scratch clone: useful skew as in release_10 (691 buffers,
3,605 registers), the port window 193 registers over 35 ps early in its first round (worst -47.8 ps,
mean 372.5 ps at SS), 3 left after three rounds at -38.7 ps without room, 50 buffers; the stage ended at
+0.27 ps setup and +8.47 ps hold on its own estimate (release_10's tree: +0.78 ps and +8.43 ps) with
1,529 hold buffers (761 scan input, 728 port, 40 functional) against 1,452: the window costs about 77
hold buffers. It was not carried further.
