Partition static drop after the widening
========================================

With the partition widened from 115.074 to 115.182 um, its sign-off run failed on static drop alone::

   drop/VDD: 0.81286 % (at most 1), 5.69 mV at clkbuf_1_1__f_core_clk_regs (70.794, 155.79)
   drop/VSS: 1.1249 % (at most 1), 7.87 mV at clkbuf_1_1__f_core_clk_regs (70.794, 155.52)

Release_5 read 0.64% on VSS (4.50 mV at ``clkbuf_1_1_0_core_clk``, 70.686, 136.62) at the same
power, 52.7 mW.

Cause
-----

The worst point lies at the east end of the rows between the accumulator column ``u_acc2_ram`` and
the tables (``u_way0_ram``, ``u_way1_ram``). These rows run from x = 62.478 to 71.388 um, cut by
the memories' 2 um halo, and their M1 and M2 rails reach only one M5 pair (VSS at 66.066 um, VDD
at 66.258 um). The next pair, at 71.466 um, stands 0.08 um past the rows' end under the tables'
halo and has no via to the rails. The rails' east ends are therefore fed from one side through
about 5 um of 18 nm rail. Along the VSS rail at y = 155.52 um the voltage read 2.0 mV at the pair
and 7.9 mV at its end.

The tree's top buffers stand exactly there in both builds, against the rows' east end at x = 70.3
um (70.2 um in release_5): ``clkbuf_0_core_clk_regs``, ``clkbuf_1_1_0_core_clk``,
``clkbuf_1_0_0_core_clk``, ``clkbuf_1_1__f_core_clk_regs`` and ``clkbuf_regs_0_``, each a BUFx12f.
Why the builder puts them there was not traced. In the widened partition
``clkbuf_1_1__f_core_clk_regs`` (18 sinks, 29.2 uW) and the leaf buffer
``clkbuf_leaf_8_core_clk_regs`` (BUFx8, at x = 69.07 um) share one VSS rail. In release_5 they sat
on different rails, and the first of them drew 25.6 uW for 16 sinks. The widening itself moved the
tables 0.108 um east (their column counts from the east edge, the straps from the west), which
lengthened the rail ends only from 4.9 to 5.0 um.

The trees do not differ in structure. Both hold the same 15 upper buffers with the same names and
drivers, and their fanouts differ by at most four. The placement and the tree scripts are
unchanged, so the differences come from the placement of the wider die alone. The buffer that
release_5's report named is present in both trees.

Fix
---

The partition's grid script now finds every row end beside a memory. Where no regular M5 pair stands
within half a pitch (2.7 um) of such an end, it adds one pair 0.3 um inside the end. In this
floorplan that gives three pairs: x = 70.776 um, the ends west of the tables (5.0 um before), x =
62.778 um, the ends east of ``u_acc2_ram`` (3.6 um), and x = 20.064 um, the ends east of
``u_acc0_ram`` (3.1 um). Each pair runs the full height and meets the rails through the same M2 to
M5 stacks as the regular pairs. Placement and the clock tree came out as before, with the same
slack after the tree (+9.19 ps setup, +12.68 ps hold), because neither stage sees the straps.

Runs
----

The partition was built again from commit 79715ec's flow in a separate build folder, with
``make shard-gds shard-abstract`` at 4 threads (25 minutes). Sign-off then ran on it from a copy
of the worktree, first ``--only ir,power`` and then whole. The whole run ended with ``SIGNOFF PASS
ege_shard: 30 passed; not applicable: frozen, antenna, rebuilt, levels``.

.. list-table::
   :header-rows: 1

   * - figure
     - release_5 (115.074 um)
     - widened, before
     - widened, with the pairs
   * - VSS drop
     - 0.64%, 4.50 mV
     - 1.12%, 7.87 mV (fail)
     - 0.27%, 1.89 mV
   * - VDD drop
     - 0.62%, 4.33 mV
     - 0.81%, 5.69 mV
     - 0.27%, 1.91 mV
   * - VSS at ``clkbuf_1_1__f_core_clk_regs``
     - 4.45 mV
     - 7.87 mV
     - 1.33 mV
   * - setup slack, SS
     - +9.9 ps
     - +17.3 ps
     - +10.4 ps
   * - hold slack, FF
     - +5.1 ps
     - +9.1 ps
     - +10.7 ps
   * - clock-pin slew, TT
     - 27.8 ps
     - 27.7 ps
     - 28.0 ps
   * - port skew
     - 28.8 ps
     - 27.2 ps
     - 24.1 ps
   * - power, TT
     - 52.73 mW
     - 52.71 mW
     - 52.71 mW
   * - vias
     - 294,416
     - 295,115
     - 296,297
   * - sign-off
     - pass
     - fail (IR only)
     - pass

The worst point has moved to the rows' east ends at the core edge beside the pins (``place3438`` at
113.778, 124.2 um), 4.6 um from the last regular pair. It read about 1.9 mV before the change too.
Setup lost 6.9 ps against the widened build without the pairs and stays above release_5's, with
the worst path into ``u_way1_ram`` as before. The cause of the loss was not traced. No build with
the pair west of the tables alone was made.

The build ran at 4 threads, not at the Makefile's 8. Its tree stage gave the 8-thread build's slacks and buffer positions.
The comment in the grid script was shortened after the build, and the build's grid is the one that
the committed script draws. The top has not been built against this partition. Its partition pins
and obstructions on M6 are unchanged. The summed drop with the top's 1.43% and 1.30% (run record
top_ir_1) is now 1.70% on VDD and 1.57% on VSS.
