Twelfth release run from a clean checkout
=========================================

``make signoff`` started at 18:13 on a clean clone of commit b2a662b, with an empty build folder and a
copy of the specification's locked limits beside the clone. Against release_11 it adds the top's
routed ECO hold margin of 3 ps, and it is the first release whose partition ran the global route
stage's second slew pass. Before the top's sign-off run started, the clone was advanced to 289ad4b
and then to 63c738b. Both commits change only run records and the pending rows, which no stage reads.
The row for port skew went after release_11's clocks check passed on its build, the row for hold
went once this run's final stage read hold at +4.33 ps, and a row for the two routing markers that
this run left was added.

Partition
---------

Layout to GDS and views in 23 minutes. Sign-off (``--record``) ended ``SIGNOFF PASS ege_shard: 29 passed``:
setup +10.4 ps, hold +10.7 ps, port skew 24.1 ps, clock-pin slew 28.0 ps at the typical corner,
static drop 0.27%, no router marker. The second slew pass left these figures as they were in
release_11.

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
     - 17 min
   * - clock tree, with useful skew and the port window
     - -8.29
     - -107.4
     - +9.01
     - 1,108 (366, 668, 74)
     - 22 min
   * - global route (no overflow), with the second slew pass
     - -35.08
     - -35.1
     - +8.38
     - 1,252 (476, 688, 88)
     - 27 min
   * - detailed route, extracted, before the ECO
     - -30.42
     -
     - -2.64
     -
     - 34 min
   * - after the ECO (80 VT swaps, 1 slew driver to SLVT, 2 hold buffers, incremental route)
     - +10.13
     - 0
     - +4.33
     - 1,254 (476, 690, 88)
     - 34 min
   * - final stage's report (own extraction)
     - +3.81
     - 0
     - +4.33
     -
     - 4 min

Placement and the tree gave the same figures as release_11. The partition's views changed with its
second slew pass, and from global route on the top differs: the worst path there is again
``id_data[55]`` into ``u_ingress.g_lane[0].shard[1]`` (review finding L10). The port window moved 15
port registers more than 35 ps early at SS (worst -38.9 ps) behind 6 buffers, to none, and useful
skew put 2,391 registers behind 329 buffers.

Detailed route (14 threads) took 30 min of router time (cpu 5 h 22 min), peak 12.9 GB: 28,479
violations after the first iteration, 6,283, 5,431, 247, 11, and 2 in nearly every iteration from
the eighth to the cap of 50. Both are M2 spacing markers between net ``bus_center[373]`` and ``u_shard1``'s edge at
x = 115.182 um, the north-west kind of review finding L6. The routed ECO read hold at -2.64 ps and,
with its margin of 3 ps, added 2 hold buffers. Its incremental route passed at the first attempt
but kept the same net's 2 markers to its last iteration, at y = 385.13 and 407.65 um.

The net runs 28 um on the first M3 track beside the partition's edge (x = 115.209 um) and drops to
M2 at both ends, and each M2 line end stands 13 nm from the abstract's obstruction. A trial on a
copy of the ECO's database added a 36 nm M2 obstruction along every partition edge and routed that
net again. The band overlapped existing M2 wires, and the first iteration found 91 violations (40 M2
shorts), so the trial was stopped. A band of that kind has to be in place before detailed route.

Top sign-off (``--record``, 82 minutes)
--------------------------------------

``SIGNOFF OPEN ege_top (not signed off): 27 passed; open: routing, goals``. Every check that is not
open passed: lock, placement, size, grid, structure, design, crossings, equiv, bench, macros,
coverage, parasitics, electrical, corners, slack, lvs, power, gatesim, ir, rtl, mutants, drc, clocks,
exceptions, constrained, sdc and levels. Frozen, rebuilt, antenna and faults do not apply. The
equivalence and RTL comparisons hold ``scan_en`` and ``test_mode`` at 0, and the RTL comparison
rests 3,628 of its 46,239 compare points on 20,000 random cycles, not on a proof.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, worst over modes and corners
     - +3.81 ps (func, SS)
   * - hold, worst over modes and corners
     - +4.33 ps (FF)
   * - port skew on ``core_clk``
     - 39.9 ps at SS, 31.1 ps at TT, 26.4 ps at FF (limit 50 ps), 0 of 2,153 port registers over
   * - clock-pin slew at TT
     - 52.4 ps (limit 60 ps) on 14,821 pins
   * - slew and capacitance
     - no pin over; worst slew 313.1 ps at SS (limit 320 ps)
   * - static drop
     - 1.54% of VDD, 1.40% of VSS (limit 2.0%)
   * - power
     - 245.4 mW, of which the memories 210.8 mW
   * - DRC
     - 0 judged violations, on 247 of the die's 1,232 windows (sign-off's draw); 228,724 markers in
       the 19 rules that stock blocks break too, not judged
   * - coverage
     - 98.4% of lines, 97.5% of branches
   * - mutants
     - 93.3% of all, 90.0% of control; survivors 17, 26 and 95

Open items:

- routing: the 2 M2 markers above, under their pending row.
- goals: lookup latency 11 cycles against at most 10, under its pending row. The other six goals
  pass (lookup rate 3.288, peak rate 4, bus latency 3, gradient rate, die area 120,690 um2).

Own scripts (release steps of ``make signoff``)
-----------------------------------------------

Flat timing (``scripts/flat_timing.py`` with sign-off's extractions of both levels):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - hold WNS
     - verdict
   * - func, SS
     - +3.81
     - +28.55
     - pass
   * - shift, SS
     - +7,220.27
     - +19.06
     - pass
   * - func, FF
     - +180.56
     - +4.33
     - pass
   * - shift, FF
     - +7,538.21
     - -0.70 (``grad_valid[2]`` to ``u_grad_dispatch.beat_valid[2]``)
     - FAIL

Every path across a partition boundary met. The one miss is an input-port hold path in shift mode at
FF, which sign-off's own timing of the top met. The flow shortens the hold budget by 20 ps only on
``fetch_credit`` and ``bus_in`` (run record top_grt_5), and ``grad_valid`` keeps the full budget.

The spine offset: the spine's registers sit 15.2 to 19.3 ps after the partitions' registers at SS
(mean 376.2 ps) and 1.2 to 4.5 ps after them at FF (mean 256.3 ps), against 28.9 to 29.4 ps and 13.2
to 13.6 ps in release_11.

Scan shift and four-state simulations passed at both levels (the top's scan shift in 443 s). The
target check passed its 11 targets: utilization at freeze 52.98% in the partition and 54.38% in the
trunk, SLVT share 11.26% and 14.03%, channels 9.96 um, aspect ratio 1.600:1, bus latency 3 stages,
partition clock pins within 2.1 ps of their mean at SS and 1.7 ps at FF, and static drop summed over
the levels 1.810% of VDD and 1.665% of VSS.

The views step passed (800 s), and ``make signoff`` ended ``signoff: 13 passed, 1 failed`` at 22:55,
the failed step being flat timing at FF.

What failed or went unchecked
-----------------------------

- Routing: the 2 M2 markers above (pending row).
- Goals: the lookup latency of 11 cycles (pending row).
- Flat timing at FF in shift mode: hold -0.70 ps on ``grad_valid[2]``.
- Mutants: the top's survivor 17 came with the counters' RTL of release_11 and survived there too.
  The core reset no longer clears the carry flop of counter 0, which shows only when the reset meets
  the edge after the low half wraps. No bench run does that.
- DRC ran on sign-off's sample of 247 windows, not on the whole die.
- The correlation check was not run on this build.
