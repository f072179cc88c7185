Tenth release run from a clean checkout
=======================================

``make signoff`` ran on a clean clone of commit 7d7aafa with an empty build folder, started at 21:00,
with a copy of the specification's locked limits beside the clone, on a replaced machine (every build
started empty). Against release_9 the flow changes in two places, both made after release_9's misses:
the routed ECO, the re-route ECO and the final stage read the extraction once per corner by name
(review finding L12), and the routed ECO's retry marks a retried attempt's error lines (release_9's
stage fault). The pending list held three rows: routing, slew and port skew, with release_9's
figures; the hold row was taken out before the run, since a trial had met hold on release_9's route
(run record top_eco_5). The tree-stage changes of commits 9155a46 (test-enable nets split, run record
top_cts_8) and 9bbf76a (port window, run record top_cts_9) came later and are not in this run.

The session that started it had to land before the run ended. At landing the top's sign-off run
was still going (clocks and the goals not yet reported), and ``make signoff`` had not reached the
project's own steps or the views. Flat timing at both corners and the spine offset at both corners were
run by hand on the run's build, with the same commands as the release steps and outputs outside it,
beside its sign-off run. Scan shift, four-state, the target check and the views were not run. The run
is therefore recorded up to that point; it does not replace release_9's rows in ``runs/signoff.csv``.

Partition
---------

Layout 35 minutes (21:00 to 21:35, with a CI dry run beside it). Sign-off (``--record``) ended
``SIGNOFF PASS ege_shard: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record`` in
683 s, with release_8's and release_9's figures.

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
   * - placement
     - -14.50
     - -210.9
     - +7.0
     - 0
   * - clock tree, with useful skew
     - +0.78
     - 0
     - +8.4
     - 1,452 (671, 741, 40)
   * - global route (no overflow)
     - -16.22
     - -21.4
     - +10.0
     - 1,575 (773, 748, 54)
   * - detailed route, extracted, before the ECO
     - -29.67
     - -1,280.6
     - +0.83
     -
   * - after the ECO (370 gate swaps, 23 register swaps, no hold buffer)
     - +6.01
     - 0
     - +0.83
     - 1,575 (773, 748, 54)

Placement and the tree repeated release_9 exactly (same figures and buffer counts). Global route did
not (-16.22 ps against -21.79 ps, 1,575 hold buffers against 1,557), at the same 8 threads; trial runs
shared the machine during this stage, which may have changed the order of the repair's moves. Its
worst path in the flow's mode is the flow-only reset bypass path (``core_rst_n`` to ``id_ready[0]``).

Detailed route (14 threads) took 1 h 07 min of router time (cpu 9 h 56 min), peak 13.2 GB, with trial
runs beside it: 30,563 violations after the first iteration, 7,375, 6,614, 604, 161, 73, 33, ... 3
after iteration 17, and 1 from iteration 21 to the cap of 50. The one marker is the same kind as
release_9's two: an M2 spacing marker between ``net22689`` and ``u_shard1``'s edge at x = 115.182 um,
y = 408.85 um, in the trunk's north-west corner (review finding L6). At placement that corner's
westmost site column (x = 115.290 um) holds a stack of the repair's long-wire buffers (``wire22648``
to ``wire22715``, BUFx4f and BUFx6f) that carry result and fetch outputs north to their output
buffers, and the north edge's output buffers (``output22574`` ff.) crowd the same corner: 155 um2 of
cells in the 10 x 40 um strip at x = 115 to 125 um, y = 400 to 440 um.

The routed ECO passed on its first attempt in 10 minutes: VT swaps took setup from -29.67 ps (907
endpoints) to -13.92 ps, and the register swaps of run record top_eco_4 (23 registers to SLVT) to
+6.01 ps. Read per corner, hold stood at +0.83 ps before and after, so no hold buffer was added: the
bus-station path that release_9 missed at -3.10 ps is met. Two drivers over the slew limit were swapped
to SLVT and one was left. The final stage's own report (per-corner extraction) reads setup +6.01 ps
and hold +0.83 ps, and 9 pins over 320 ps at SS, all on one net: ``net18479``, driven by the placement
buffer ``place18484`` (BUFx2, already SLVT) at (156.4, 410.4) um from
``u_grad_dispatch.g_lane[1].value[2]``, to 9 loads about 45 um south (worst 390.1 ps at
``place18483/A``). The routed ECO can't buffer, so this net needs its repair before routing.

Top sign-off (``--record``, started at about 01:26)
--------------------------------------------------

Reported at landing, in the order that sign-off printed them (seconds from its start):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - design, grid, structure, size, crossings, bench, macros, equiv, coverage, parasitics, corners
     - pass
   * - slack
     - pass, 36 of 36 items (525 s): setup and hold met in both modes at every corner
   * - electrical
     - open on its pending row, 7 of 13 items passed (the slew row above)
   * - gatesim, power, mutants, ir, lvs, rtl
     - pass (ir 1446 s, lvs 1587 s, rtl 2475 s)
   * - routing
     - open on its pending row, 5 of 6 items passed (2848 s): the one marker above
   * - drc
     - pass, 3 of 3 items (4393 s)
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
     - +6.01
     - +22.83
     - pass
   * - shift, SS
     - +7,187.66
     - +8.06
     - pass
   * - func, FF
     - +188.58
     - +0.83
     - pass
   * - shift, FF
     - +7,534.13
     - -5.95 (``fetch_credit[2]`` to ``g_fetch[2].u_fetch_lane.credit_port``)
     - FAIL

Every path across a partition boundary met. The spine offset: the spine's registers' mean arrival is
403.1 ps at SS and 276.4 ps at FF, and they sit 33.8 to 43.3 ps after the partitions' registers at SS
and 13.5 to 22.2 ps after them at FF. That is the cause of the shift-mode miss at FF: the port budgets
count from the mean arrival of the registers, flat timing counts the partitions' registers in that
mean and so puts its reference several picoseconds earlier than sign-off's reference at the top, which
sees the partitions through their views; a port register that the top's hold repair left with a few
picoseconds at the top's reference misses at the flat one. Release_9 missed the same path by 13.02 ps.
