Top clock tree: leaf stages against the gate copies, and early port registers
==============================================================================

The top's tree builder runs under each of the spine's eight taps and meets a gate copy (ICGx4) as it
meets a register. It balances the copies' clock pins against the free registers' clock pins, so the
registers behind a copy arrive later than the free registers on the same leaf net by the copy's own
delay and its input wire. The tree stage was run on release_5's placement
(``r8_build/ege_top/3_place.odb`` with that build's partition views) with the current flow, first
stopped after the tree and before repair, and the clock arrival of every ``core_clk`` register was
read at both corners with placement parasitics (the midpoint of the early and late arrival, as
sign-off's mean takes it). A leaf group is every register under one leaf buffer, directly or behind a
copy. The registers on port paths are counted apart, since they are meant to differ.

Cause
-----

In the 123 leaf groups that hold both free and gated registers, the registers behind copies arrived
25.5 ps after the free ones on average at the slow corner (17.8 to 33.0 ps) and 15.3 ps at the fast
corner (11.2 to 19.6 ps). The copy's own delay from CLK to GCLK is 22 to 29 ps at the slow corner, and
the tree builder's balance of the copies against the free registers is close (groups of one kind
spread 7.1 ps at the 90th percentile). Design review finding K6 was accepted at 30 to 60 ps. On this
tree the figure is 18 to 33 ps at the slow corner, with a worst spread within one leaf group of
38.2 ps.

The input-port hold misses end at registers behind copies. ``grad_data`` feeds the four gradient lanes'
``value`` registers, which sit behind the lanes' gate copies on leaves three levels under tap 7 and
arrived up to 14 ps after the mean. The port budget's minimum of 0 counts from the reference register,
and the 5% derates act on both whole clock paths, which at about 355 ps of insertion delay takes some
35 ps from every port path at the slow corner::

   397.06 ^ u_grad_dispatch.g_lane[2].u_clock_gate.u_icg_copy7/GCLK (ICGx4_ASAP7_75t_SL)
   397.57 ^ u_grad_dispatch.g_lane[2].value[74]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   333.00 ^ g_issue[1].u_issue_queue.g_entry[2].hash[13]$_DFF_P_/CLK   (reference)
   375.65 v u_grad_dispatch.g_lane[2].value[74]$_DFF_P_/D
   -34.17   slack (VIOLATED)

Fix
---

After the tree, and before the spine's balance and the port budgets are read, a step in the tree stage
(``stage_clock_leaves``) works on the leaf nets:

* The free registers of each leaf net get one buffer at their centre, whose cell is chosen from a list
  by timing every candidate: the one that brings them nearest to the mean arrival of the registers
  behind that net's copies (or of all gated registers, on a leaf without copies). The low-Vt buffers
  give at most 25 ps, so the list holds slower flavours too.
* The registers on port paths (the first registers behind the input ports and the last in front of
  the output ports with a ``core_clk`` budget, 2,187 in all) aim at 20 ps ahead of the mean. Input
  ports need the early side for hold, and output ports the same side for setup (``id_ready`` missed
  its budget by 10.8 ps before the step). Free port registers stay on the leaf net or get a buffer of
  their own. The copies that drive port registers get a buffer of their own, fed from the leaf
  buffer's input net or the net above it. Hanging the copies on the leaf buffer's input net directly
  was tried first. It loaded that net with 17 to 26 um of wire for each copy and gained 16 ps at best,
  so the grad lanes' misses stayed at -34 ps.
* No choice may put a group more than 28 ps ahead of the mean of the gated registers, which keeps the
  port registers inside sign-off's 30 ps window. Without this bound 47 port registers landed up to
  37.2 ps ahead.

The stage's settings are ``clock_leaf_cells``, ``clock_port_branch_cells``, ``clock_port_lead`` and
``clock_port_window`` in the top's clock settings.

Results
-------

Tree before repair, release_5's placement, current flow (with the fitted wire capacitance), slow
corner unless named. "After" is the step without the 28 ps bound; the bound moves only groups that
would land beyond it.

.. list-table:: clock arrival and hold before repair
   :header-rows: 1

   * - figure
     - before
     - after
   * - spread within a leaf group, mean / 90th percentile / worst
     - 9.6 / 28.7 / 38.2 ps
     - 2.7 / 7.3 / 16.2 ps
   * - the same at the fast corner
     - 5.9 / 17.2 / 22.7 ps
     - 1.7 / 4.4 / 9.8 ps
   * - gated minus free registers in groups with both (123 groups)
     - 25.5 ps (17.8 to 33.0)
     - -1.7 ps (-9.3 to 2.7)
   * - the same at the fast corner
     - 15.3 ps (11.2 to 19.6)
     - -0.5 ps (-4.9 to 3.7)
   * - free port registers against the mean (1,237)
     - -19.6 ps (-30.4 to -9.4)
     - -13.9 ps (-29.0 to -1.5)
   * - gated port registers against the mean (874)
     - +2.5 ps (-11.7 to +13.9)
     - -11.6 ps (-37.2 to +14.1)
   * - input port registers against the reference register (1,176)
     - -6.2 ps, latest +17.6 ps
     - -12.8 ps, latest +1.4 ps
   * - hold endpoints below 0: scan input / port / functional
     - 793 / 305 / 0
     - 815 / 312 / 0
   * - worst and mean input-port hold slack
     - -34.4 / -23.6 ps
     - -20.9 / -10.7 ps
   * - worst setup and TNS after the tree
     - -199.5 ps / -151.9 ns
     - -212.1 ps / -135.3 ns

The spread within leaf groups is met. The port misses are not: their slack rose by 13 ps at the
worst and the mean, but every one of them is still below 0, because the port paths need their
registers about 20 ps further ahead, where sign-off's window leaves no room. The scan-input misses
rose by 22, since the early port registers now launch into later neighbours on their chains. The
worst setup path after the tree moved to a clock-gate enable (``g_issue[3]...u_icg/ENA``), whose free
launching registers are now staged while the gate's own clock pin stays on the leaf.

Through repair
--------------

The whole stage, with the bound, ran on the same placement at 4 threads in 95 minutes. Before setup
repair it read -148.7 ps (TNS -22.8 ns, 3,895 endpoints), and setup repair ended at -34.5 ps. Hold
repair found 9,046 endpoints within its 15 ps margin, worst -36.6 ps at a scan input, and inserted
8,832 hold buffers::

   final |  0 |  8832 |  0 |  +0.8% |  10.118 |  0.000 | ...g_entry[4].value[20]$_DFF_P_/SI
   worst slack max -35.66
   tns max -10614.86
   worst slack min 10.98

.. list-table:: end of the tree stage, release_5's placement, placement parasitics
   :header-rows: 1

   * - figure
     - release_5
     - this run
   * - worst setup / TNS (fitted wire capacitance)
     - -51.5 ps / -22.9 ns
     - -35.7 ps / -10.6 ns
   * - worst hold
     - +11.6 ps
     - +11.0 ps
   * - hold buffers inserted by repair
     - 11,371
     - 8,832
   * - hold buffers by load: scan input / port / functional
     - 10,144 / 1,157 / 70
     - 9,650 / 863 / 112
   * - spread within a leaf group, 90th percentile / worst
     - 28.5 / 37.6 ps
     - 7.3 / 15.2 ps
   * - port registers more than 30 ps from the mean at the slow corner
     - 1
     - 29

Release_5's own log read -33.5 ps (TNS -0.92 ns) with the platform's wire capacitance. Its figures
in the table were read from its tree-stage database with the current flow's capacitance. The classes
trace each instance named ``hold*`` to its loads and its source. In this run they add up to 10,625
against the repair's 8,832, so some other cells carry the same prefix. That count was not resolved.
The 29 port registers outside the window sit behind copies that were given a branch from above. The
28 ps bound is checked against the gated registers' late arrival while the step runs, and the mean
moved 2 ps later after it, so the bound needs a margin or a check after the step.

Not run
-------

Global route, detailed route and sign-off did not run on this tree. The port registers' window was
read with the flow's own timing and placement parasitics, not with sign-off's check. Scan-shift hold
was timed only through the flow's constraints with ``scan_en`` free. The stage with the 28 ps bound
was not stopped after the tree, so the "after" column of the first table is the step's run without
the bound.

Taken with the chain cut
------------------------

The step was then run together with the chains cut after the tree (run record top_chains_1) on the
placement of run record top_grt_2 (fitted estimates, hold margin 10 ps, 4 threads), beside the same
tree stage without it:

.. list-table:: tree stage on top_grt_2's placement, SS setup and FF hold in ps
   :header-rows: 1

   * - tree stage
     - WNS
     - TNS
     - hold
     - hold buffers (scan input, port, functional)
   * - chains cut (flow)
     - -15.93
     - -249.2
     - +7.6
     - 1,234 (288, 895, 51)
   * - chains cut and leaf stages
     - -30.27
     - -524.1
     - +7.1
     - 1,226 (279, 867, 80)

With the chains cut, the leaf stages no longer save hold buffers and they cost 14 ps of setup, so the
step is not in the flow. The ports' 895 hold buffers are what is left, 544 of them in the north-east
square of run record top_grt_2.
