Ninth release run from a clean checkout
=======================================

``make signoff`` ran on a clean clone of commit e98beed with an empty build folder, started at 14:47,
with a copy of the specification's locked limits beside the clone. (The commits that this record names
were made again, with the same flow and RTL content, after the machine that held the run's own
commits was replaced before they reached main: e98beed stands for the clone's commit, e2f577c for the
retry fix and its record, 018ccd6 for the per-corner extraction read.) Against release_8 the flow changes
in three places: the RTL step of review finding L11 (commit 676b8d3: the result store's fill and
room and the issue queues' count and room made from the registers for every count, proved equal by
``scripts/rtl_equiv.sh``), the trunk's power stacks at two cuts a layer 0.096 um apart (run record
top_pdn_2), and the routed ECO's register swaps (run record top_eco_4). The pending list was empty.

At about 17:23 the top's routed ECO stage failed although its ECO had passed: its first attempt stopped on
DRT-1231, the retry (``flow/common/eco_retry.sh``) took up the named pin's net and passed on the
second attempt, but the retry copied the first attempt's ``[ERROR DRT-1231]`` line into the stage's
log, and the stage runner stops a stage on any such line. ``make signoff`` then ran its later steps
on the missing final database and ended ``signoff: 4 passed, 10 failed``. Commit e2f577c fixes the
retry (a retried attempt's error lines are marked ``(retried) ERROR``) and its CI test (which now runs
the retry under the stage runner and fails on the old script). The clone was moved to e2f577c (that
fix and a run record) and the release steps were run again on the same build folder from the
partition's layout on, with the partition's ECO database marked done for make (``-o``): the fix
changes the retry script, which the partition's ECO stage hashes among its inputs although its own
ECO passed on its first attempt; no database of the partition was built again. The top's ECO ran
again from the routed database, and every later stage and sign-off step ran as ``make signoff``
runs them (scripts/ci_steps.sh with that one ``-o``). The run is therefore, strictly, not one
``make signoff`` from a single clean checkout, and is recorded as such.

Partition
---------

Layout 18 minutes. Sign-off (``--record``) ended ``SIGNOFF PASS ege_shard: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, record``, with release_8's figures (setup +10.4 ps,
hold +10.7 ps, power 52.71 mW); it passed again, unchanged, when the release steps were resumed.

Top, stage by stage
-------------------

.. list-table:: SS setup and FF hold in ps, hold buffers (scan input, port, functional); the core
   clock's figures, timed on each stage's own estimate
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
   * - global route
     - -21.79
     - -26.6
     - +10.0
     - 1,557 (753, 743, 61)
   * - detailed route, extracted, before the ECO
     - -23.75
     - -467.6
     - -3.1
     -
   * - after the ECO (76 gate swaps, no register swap, 4 hold buffers)
     - +5.39
     - 0
     - +0.58
     - 1,561 (757, 743, 61)

The tree stage met setup at the top for the first time. Global route read -21.79 ps on one path,
``u_grad_dispatch.g_lane[3].value[74]`` to ``u_grad_dispatch.room``: a register whose clock to
output took 111.8 ps into 9 fF, followed by R and L flavour XNOR gates. On the routed extraction the worst path was the ingress cycle's again
(``g_issue[0].u_issue_queue.g_entry[3].hash``). The routed ECO's threshold voltage swaps alone took the routed top to +5.39 ps, so the register swaps of run record top_eco_4
had nothing to do in this run.

Detailed route (14 threads) took 27 minutes of router time and 30 for the stage, peak 13.2 GB
(release_8: 51 minutes, 38.2 GB): violations after each iteration 30,361, 7,195, 6,313, 372, 84, 24,
then 20 to 4, and 2 from the 22nd iteration to the 50th. The 2 markers are M2 metal spacing against
``u_shard1``'s edge in the trunk's north-west corner (x = 115.182 to 115.195 um, y = 409.50 and
414.49 um, net ``net21808``). No M3 marker against the power stacks is left. Run record top_route_7
tried one free site beside the trunk's endcaps against them, without effect.

The routed ECO found hold at -3.1 ps, so it added hold buffers and routed incrementally. Its first
attempt stopped on DRT-1231 at ``g_issue\[0\].u_issue_queue.lk_hash\[11\]$_DFF_P_/SI`` after 4 min 34 s
of routing; the second, with that pin's net taken up, routed in 14 min 50 s and ended with the same
2 markers. The stage took 51 minutes. It swapped 5 drivers over the slew limit to SLVT and left 2.

``scripts/slack_correlation.py`` on this build: global route -21.8 ps against the routed
extraction's -23.8 ps before the ECO, 2.0 ps apart (inside 15); over the 1,742 worst setup endpoints
the mean difference is 14.2 ps (outside 10), the routed side 9.9 ps worse on average, 5% and 95% of
the difference at -36.3 and +8.7 ps. Hold: 10.0 against -3.1 ps, mean 2.6 ps. The check fails on the
mean. On release_8's build the issue queues' hash registers (732 of its 1,744 endpoints) were 13.1 ps
worse routed on average and the fabric-side registers better, so the gap is a matter of path kind
rather than one offset.

Top sign-off
------------

The top's sign-off run (``--record``, 79 minutes) ended ``SIGNOFF FAIL ege_top (not signed off): 25
passed; failed: routing, slack, clocks, electrical``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup met at every corner in both modes: +8.3 ps at SS in func; hold -3.1 ps at FF in func and
       shift on 2 endpoints, ``u_bus_station0.q[50]`` to ``u_bus_station1.q[50]`` (one inverter
       between two bus registers), which the ECO had read at +0.58 ps after its hold repair
   * - electrical
     - slew: 17 pins over 320 ps at FF and 1 at TT in each mode, worst 338.1 ps at ``wire23157/A``;
       all on one scan-enable net driven by ``wire23158`` (BUFx16f) to 83 clock-gate SE pins and one
       buffer, 70 fF with 31.6 fF of wire
   * - ir
     - pass: 1.52% on VDD and 1.35% on VSS with the partitions' load (release_8: 1.43% and 1.31%)
   * - drc
     - pass, on the 247 windows that the run drew: the new power stacks broke no via spacing rule
   * - routing
     - the 2 M2 spacing markers between ``u_shard1`` and ``net21808`` at (115.189, 410.859) and
       (115.189, 414.765) um; no short
   * - clocks
     - 15 of 16 items pass (clock-pin slew among them); port skew 62.0 ps on ``core_clk`` at SS
       against 50 ps: 9 of 2,154 port registers over, the worst ``g_issue[2].u_issue_queue.room[2]``
       clocked at 345.8 ps against the mean of 407.8 ps
   * - passed
     - lock, placement, size, grid, structure, crossings, design, equiv, macros, bench, coverage,
       parasitics, corners, lvs, gatesim, power (248.2 mW), ir, mutants, rtl, drc, exceptions,
       constrained, sdc, levels, goals

``runs/signoff.csv`` holds this run's sign-off figures of both levels.

The project's own scripts then ran: flat timing at SS passed in both modes (func setup +8.29 ps,
hold +11.59 ps; shift hold +1.78 ps). Flat timing at FF failed on hold: in func -3.10 ps on the same
bus-station path as sign-off (TNS -4.95 ps), in shift -13.02 ps from the input ``fetch_credit[2]`` to
its port register ``g_fetch[2].u_fetch_lane.credit_port`` (TNS -40.67 ps); every partition boundary
path met. The spine offset passed at both corners; scan shift and four-state passed at both levels;
the target check passed 11 of 11 (utilization at freeze 52.98% and 54.20%, SLVT 11.26% and 13.82%,
partition clock pins within 7.7 ps of their mean at SS and 7.1 ps at FF, summed drop 1.797% of VDD
and 1.616% of VSS). ``make views`` then wrote the hand-off views (492 s). The first pass ran from 14:47 to 17:29; the
resumed steps ran from about 17:38 to 20:08 and ended ``signoff: 12 passed, 2 failed`` (the top's
sign-off and flat timing at FF).

The hold miss's cause
---------------------

Read on release_9's routed database with the ECO's own extraction, as the ECO reads it
(``read_spef`` once, without a corner), the path ``u_bus_station0.q[50]`` to
``u_bus_station1.q[50]`` met hold at FF by 10.86 ps, and the ECO's worst hold endpoint was
``u_result_store.entry_lookup[200]/SI`` at -3.11 ps. With the same extraction read for each corner
by name (``read_spef -corner slow`` and ``-corner fast``), the same path read -3.10 ps, as in
sign-off, and four more endpoints read below 0 (-2.84, -1.95, -0.88 and -0.11 ps). The ECO therefore
repaired what it saw, which left this path out: read once, the extraction did not serve the fast
corner as sign-off reads it. The ECO, the
re-route ECO and the final stage's report now read it for each corner by name (commit after
e2f577c); release_9 itself ran without that change.

A trial took release_9's routed database through the changed ECO by hand at 8 threads: it read the
path at -3.10 ps, added 5 hold buffers (4 before) and read +0.79 ps; its first attempt stopped on
DRT-1231 at ``g_issue\[1\].u_issue_queue.g_entry\[6\].index\[0\]$_DFF_P_/SI`` and the second, with
that net taken up, routed. After the flow's final and GDS stages in a scratch clone of 018ccd6,
sign-off (``--only slack,electrical,routing``) read hold +0.79 ps and setup +9.4 ps, both met; the
same 2 markers; and 13 slew pins over at SS, 16 at TT and 17 at FF on the same scan-enable net (worst
346.8 ps at FF), worse than release_9's own figure.

The slew miss
-------------

The 17 pins over the limit at FF are on one net, ``net23148``, from ``wire23158`` (BUFx16f) to 83
clock-gate SE pins in ``g_issue[1]`` and the result store and to one buffer, ``wire23157``: a
scan-enable branch. At global route the estimate gave 297.5 ps at ``wire23157/A`` with the driver in
R flavour and 29.9 fF of wire, inside the limit but above the 256 ps that the flow's electrical repair
aims at with its 20% margin, and the repair left it. Routed, the wire was 31.6 fF, and sign-off read
338.1 ps at FF even after the ECO had given the driver its SLVT flavour. The ECO can only swap
flavours, so the net has to be split before routing; the flow does not do that yet.
