Eleventh release run from a clean checkout
==========================================

``make shard-gds shard-abstract`` started at 12:00 on a clean clone of commit b718cc4, with an empty
build folder on a replaced machine and a copy of the specification's locked limits beside the clone.
At 14:28 the clone was advanced to commit 3b6a07a, which holds the repairs at the ports and registers
(``res_data`` at a core reset, the sticky flags after a clear, CLEAR_BUSY with CORE_RESET, the counter
read at a core reset, the reset copy for the clock gates) and the latency counted in port cycles, and
``make signoff`` was started. The partition's RTL and its stages through global route were unchanged
by then, so ``make`` kept them; its routed ECO, final stage and views ran again, since the ECO script
had changed. At 15:01, while the top's clock tree stage ran, the clone was advanced to commit 9113548,
which adds a second slew repair at the end of the global route stage and changes a comment in the
top's SDC; the top's global route and every later stage ran on it. A build of 9113548 from scratch
would run the partition's global route stage again with that second repair pass, which this run's
partition did not have.

Against release_10 the top's flow also holds the tree stage's split of the test-enable nets and its
port window (run records top_cts_8 and top_cts_9), the unconstrained-endpoint check in every stage,
a launching clock for ``core_rst_n`` in the flow's SDC, the shorter flow hold budget on
``fetch_credit`` (run record top_grt_5) and the routed ECO's slew buffering.

The session that started it had to land before the run ended. At landing the top's sign-off run was
still going (clocks, the goals and the rest not yet reported), and ``make signoff`` had not
reached the project's own steps or the views. Flat timing and the spine offset at both corners were run
by hand on the run's build, with the release steps' commands and outputs outside it, beside its
sign-off run. Scan shift, four-state, the target check and the views were not run. The run therefore
does not replace release_9's rows in ``runs/signoff.csv``.

Partition
---------

Layout and views again from the routed ECO on (about 10 minutes); sign-off (``--record``) ended
``SIGNOFF PASS ege_shard: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record``:
setup +10.4 ps, hold +10.7 ps, port skew 24.1 ps, clock-pin slew 28.0 ps, static drop 0.27%, bench
lookup latency 11 cycles as now counted.

Top, stage by stage
-------------------

.. list-table:: SS setup and FF hold in ps, hold buffers (scan input, port, functional); the core
   clock's figures, timed on each stage's own estimate with the mode pins free as the flow leaves
   them
   :header-rows: 1

   * - stage
     - WNS
     - TNS
     - hold
     - hold buffers
     - time
   * - placement
     - -7.28
     - -96.2
     - -8.0
     - 0
     - 19 min
   * - clock tree, with useful skew and the port window
     - -8.29
     - -107.4
     - +9.01
     - 1,108 (366, 668, 74)
     - 22 min
   * - global route (no overflow), with the second slew pass
     - -25.54
     - -176.1
     - +0.77
     - 1,241 (463, 688, 90)
     - 24 min
   * - detailed route, extracted, before the ECO
     - -43.83
     -
     - -0.38
     -
     - 33 min
   * - after the ECO (VT swaps, 2 slew drivers to SLVT, 2 hold buffers, incremental route)
     - +10.01
     - 0
     - +0.03
     - 1,243 (464, 689, 90)
     - 45 min
   * - final stage's report (own extraction)
     - +8.56
     - 0
     - -0.06
     -
     -

The tree stage's port window moved 15 port registers more than 35 ps early at SS (worst -38.9 ps)
behind 6 buffers, to none. Useful skew put 2,391 registers behind 329 buffers. At global route the
second slew pass found 35 violations and inserted 4 buffers; the stage's report lists no pin over the
slew limit. The worst path at global route is ``id_data[52]`` into ``u_ingress.g_lane[0].shard[1]``.

Detailed route (14 threads) took 29 min of router time (cpu 4 h 47 min), peak 12.9 GB: 28,757
violations after the first iteration, 6,555, 5,511, 274, 22, 11, 11, 3, and 2 from there to the cap of
50, both M2 spacing markers between net ``_11529_`` and ``u_shard1``'s edge at x = 115.182 um,
y = 402.48 and 409.09 um, the north-west kind of review finding L6. The routed ECO found hold at
-0.38 ps and added 2 hold buffers; its incremental route stopped once on DRT-1231 at
``u_bus_station2.q[332]/SI`` and passed on the retry, which took up that net's wires, and it ended
with 0 violations after 46 iterations: the two north-west markers were routed away.

The final stage's report at FF reads -0.06 ps of hold on one path, a scan path from
``g_issue[1].u_issue_queue.lk_hash[32]`` (SDFHx1, LVT) through three hold buffers to the SI pin of
``g_issue[0].u_issue_queue.lk_hash[56]``; the ECO's own extraction had read it at +0.03 ps, above the top's ECO
hold margin of 0 ps, so its hold repair left it.

Top sign-off (``--record``, started at about 17:03)
--------------------------------------------------

Reported at landing, in the order that sign-off printed them (seconds from its start):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, placement, size, grid, design, structure, crossings, macros, bench, equiv, coverage, parasitics, corners
     - pass
   * - electrical
     - 13 of 14 items passed (237 s): every slew, capacitance and fanout item passes; the one that fails
       is the pending row for slew, under which nothing fails any more
   * - slack
     - FAIL, 34 of 36 items (245 s): hold at FF in both modes, -0.062 ps, the one path above, 1 of
       31,890 endpoints; setup met in both modes at every corner
   * - gatesim, lvs, power
     - pass (741 s, 833 s, 833 s)
   * - routing
     - 6 of 7 items passed (1,047 s): no marker; the one that fails is the pending row for routing,
       under which nothing fails any more
   * - ir
     - pass
   * - rtl, mutants
     - pass (1,768 s, 1,904 s)
   * - drc
     - pass, 3 of 3 items (2,283 s)
   * - clocks, goals and the rest
     - not reported at landing

Own scripts, run by hand on the build
-------------------------------------

Flat timing (``scripts/flat_timing.py`` with sign-off's extractions of both levels):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - hold WNS
     - verdict
   * - func, SS
     - +8.56
     - +11.92
     - pass
   * - shift, SS
     - +7,251.55
     - +18.53
     - pass
   * - func, FF
     - +173.85
     - -0.06 (the path above)
     - FAIL
   * - shift, FF
     - +7,562.84
     - +1.48 (``id_valid[3]`` to ``u_ingress.lane_valid[3]``)
     - pass

Every path across a partition boundary met. Release_10's shift-mode miss at ``fetch_credit[2]``
(-5.95 ps) is gone with the flow's shorter hold budget on ``fetch_credit``. The spine offset: the
spine's registers sit 28.9 to 29.4 ps after the partitions' registers at SS and 13.2 to 13.6 ps after
them at FF (fast mean 259.6 ps).

The hold miss was met by hand afterwards in trial top_eco_6 (one register swap).

Checks run on the build afterwards
----------------------------------

After the release run was stopped, the checks that its sign-off run had not reached
ran on the same build and clone (``signoff run signoff/ege_top.toml --only
clocks,frozen,antenna,sdc,constrained,exceptions,levels,faults``, outside the build folder, 72 minutes,
nearly all of it in the clock audit at SS). Clocks passed every measured item: port skew on
``core_clk`` 39.1 ps at SS (limit 50 ps, worst ``u_bus_station2.q[126]`` at 339.0 ps against the mean
of 378.0 ps, 0 of 2,153 port registers over), 30.8 ps at TT and 26.5 ps at FF; on ``hclk`` 29.2 ps at
SS (limit 100 ps); clock-pin slew 50.2 ps at TT on 14,821 pins (limit 60 ps). The one failing item
was the pending row for port skew, under which nothing failed any more. Sdc, constrained, exceptions
and levels passed; frozen, antenna and faults do not apply. The goals did not run.

``scripts/slack_correlation.py`` on this build (global route against the routed extraction before the
ECO, 1,746 setup endpoints): setup WNS -25.5 against -43.8 ps, 18.3 ps apart (outside 15), mean
difference 10.2 ps (outside 10), routed side 2.4 ps worse on average, 5% and 95% of the difference at
-25.9 and +23.9 ps; hold 0.8 against -0.4 ps, mean 2.1 ps. The check fails on both figures.

What failed or went unchecked
-----------------------------

- Hold at FF, -0.062 ps on one scan path, in sign-off and in flat timing.
- The pending rows for slew and routing are stale: the next run must go without them.
- Clocks (port skew with the port window) and the goals had not reported at landing; clocks passed
  when run afterwards. The goals, scan shift, four-state, the target check and the views did not run.
- The correlation check fails (above).
