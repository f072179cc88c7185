Top clock-tree stage: setup lost after hold repair
==================================================

In the tree stage of release_1 setup repair reached -19.0 ps, and the stage ended at -33.5 ps
(TNS -0.92 ns) after hold repair and legalization. The stage was run again on that build's placement
(3_place.odb of release_1, the same partition views) with checkpoints after setup repair, after hold
repair and after legalization. Its end figures equal release_1's to the last digit. Each checkpoint
was also read back and timed alone at the slow corner with placement parasitics.

.. list-table:: release_1 tree stage, slow corner, placement parasitics
   :header-rows: 1

   * - checkpoint
     - worst setup (ps)
     - TNS (ns)
     - ``id_valid[3]`` to ``u_icg_copy4/ENA`` (ps)
   * - after setup repair
     - -19.0
     - -0.14
     - +45.1
   * - after hold repair, before legalization
     - -19.0
     - -0.26
     - -15.0
   * - after legalization
     - -35.1
     - -1.41
     - -33.1
   * - end of stage
     - -33.5
     - -0.92
     - -31.1

The path figures come from the databases read back. The port budgets' reference register is chosen
again on reading, and that moved the worst slack by up to 2 ps. The repair's own figures and a fresh
placement estimate agree (-19.010 and -19.01 ps), so differences in the placement estimate cost
nothing in this stage.

Hold buffers on a shared port net
---------------------------------

Before hold repair ``id_valid[3]`` missed hold at ``u_ingress.lane_valid[3]``, whose clock arrives
28 ps after the reference register's at the fast corner, and its input buffer already fed the lane's
clock-gate enables with 45 ps to spare::

   input17946/A setup 45.057404 hold -8.839846

Hold repair put two BUFx2 on the net ahead of both loads, one at the port (``hold20607``) and one
after the input buffer (``hold20608``). They gave the hold path 27.6 ps at the fast corner and cost
the enables 68.0 ps at the slow one::

   15.15  239.24 v hold20607/Y (BUFx2_ASAP7_75t_R)      fast, hold path
   12.47  263.41 v hold20608/Y (BUFx2_ASAP7_75t_R)
   37.59  921.69 v hold20607/Y (BUFx2_ASAP7_75t_R)      slow, to u_icg_copy4/ENA
   30.37  978.02 v hold20608/Y (BUFx2_ASAP7_75t_R)

The other worst paths, from the lanes' shard registers to the issue queues' hash registers, hold no
hold buffer.

Legalization
------------

The DPL-0005 line (22,222 sites and 740 rows) is the limit that ``-max_displacement {1200 200}`` sets,
not a displacement. Legalization after hold repair moved 15,382 cells by 50,698 um in all, 13,849 of
them by less than 1 um. Of the 1,165 cells moved more than 10 um, 893 are hold buffers, and 798 of
those had been inserted at the north ports, above the trunk's rows. ``hold20607`` was one of them. It
moved from y = 429.2 um to 409.1 um, which added 9.0 ps to the port's delay and 5.3 ps to its own, and
18 ps to the enables' path in all. The cells that legalization pushed aside cost the hash paths 2.5 ps
(-19.0 to -21.5 ps at the end of the stage).

Hold endpoints
--------------

Hold repair found 9,432 endpoints within its 15 ps margin. Nearly all are scan inputs, which the flow
times because it leaves ``scan_en`` free:

.. list-table:: hold endpoints before hold repair, fast corner
   :header-rows: 1

   * - start and end
     - under 15 ps
     - under 0 ps
   * - register to scan input (SI)
     - 9,006
     - 828
   * - input port to register (300 ``grad_data``, 5 ``id_valid``, 4 ``grad_valid``, 4 ``fetch_credit``)
     - 313
     - 307
   * - register to data input
     - 113
     - 0

Run record top_route_2 put most of these buffers on input ports, which is not so. The port misses
have the cause that it gives. The budget's minimum of 0 counts from the reference register, and the 5%
derates act on both whole clock paths with no common path taken back. In the check of ``lane_valid[3]``
the capturing clock arrives at 249.8 ps against the reference's 221.8 ps, and the port path takes
31.7 ps. The constraints follow the specification's limits (a minimum input delay of at most 0), so
they stay as they are. Every hold endpoint has at least 290 ps of setup slack at its own pin.

Fix
---

Hold repair runs with ``-setup_margin 150``. Both of ``id_valid[3]``'s buffers then go after the input
buffer, inside the rows, and the enables' path ends at -14.1 ps instead of -31.1 ps. The margin did not
keep the buffers off the shared net, and the two buffers there still cost the enables 60 ps. The stage
was run again from the same placement with this change alone:

.. list-table:: end of the tree stage, slow setup and fast hold, placement parasitics
   :header-rows: 1

   * - figure
     - release_1
     - with the margin
   * - worst setup
     - -33.5 ps
     - -21.5 ps
   * - setup TNS
     - -0.92 ns
     - -0.77 ns
   * - worst setup path
     - ``id_valid[3]`` to ``u_ingress.g_lane[3].u_clock_gate.u_icg_copy4/ENA``
     - ``u_ingress.g_lane[0].shard[0]`` to ``g_issue[2].u_issue_queue.lk_hash[24]``
   * - worst hold
     - +11.8 ps
     - +11.8 ps
   * - hold buffers
     - 11,371
     - 11,372
   * - design area
     - 103,446 um2
     - 103,446 um2

Hold repair alone, from the checkpoint after setup repair read back, gave the same split: -31.1 ps
(TNS -0.90 ns) without the margin and -21.5 ps (TNS -0.75 ns) with it, so the change and not the
reference register chosen on reading moved the figures.

The worst paths left are the hash paths, which setup repair left at -19.0 ps and legalization took to
-21.5 ps, as in release_1. One trial failed. Moving the hold buffers that lay above the rows onto their loads before
legalization crowded the cells beside the input buffers, and the stage ended at -28.0 ps (TNS -1.89 ns).

Global route
------------

The release_1 global-route stage read -80.2 ps on global-route parasitics. Read with placement
parasitics, its own database gives -15.2 ps on that path. One net of it, ``place11157`` to
``_69029_/C``, has its pins 49 um apart and 9.0 fF of wire with placement parasitics, and 26.2 fF on
the global route, whose guides cover 255 um on M2 to M7::

   1   26.24   12.29   20.35 1229.02 v place11157/Y (BUFx12f_ASAP7_75t_SL)
               153.53   51.05 1280.07 v _69029_/C (AO221x2_ASAP7_75t_SL)

Over the whole top, 823 nets of 20 um or more carry over twice the wire capacitance of a straight
route at 0.17 fF/um, and 102 over three times. The router needed 22 extra iterations to remove
overflow, and the detours are most likely its reroutes. Whether the detailed route keeps them was not
checked.

Not run
-------

Global route, detailed route and sign-off did not run on the new tree stage. Only the flow's own
timing (placement parasitics, both corners in one session) was read. Scan shift hold was not timed
apart from the flow's func constraints with ``scan_en`` free.

Global route
------------

The change was then taken through global route on the same placement (flow of commit 6bbab51, main
build). After the tree the stage read -21.49 ps with 11,372 hold buffers, as above. At global route,
on global-route parasitics, it read -173.7 ps (TNS -19.9 ns) with 415 more hold buffers, against
-39.7 ps (TNS -8.19 ns) for the same placement without the margin (run record release_2). The worst
paths run from ``grad_data`` ports through chains of BUFx2 hold buffers that drive long wires
(``hold19844`` drives 29.5 fF at a 244 ps slew, and the chain takes 540 ps) into
``u_grad_dispatch.g_lane[1].value[72]``. The margin was taken out of the flow again. Why the chain's
buffers came to stand so far apart was not found.
