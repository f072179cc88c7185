Narrower power stacks in the trunk
==================================

Release_8's detailed route left 6 metal-spacing markers after 49 iterations in 51 minutes at 14
threads (peak 38.2 GB): 4 on M3 between signal wires and VSS at x = 137.0 to 157.6 um, and 2 on M2
between a net and the placed partition ``u_shard1`` at its edge. Release_7 had left 13 of the same two
kinds. The M3 markers sit under the trunk's M7 straps, where each M2 rail meets a strap through a
stack of vias. Read from release_7's database, one such stack at (157.5, 406.35) um is:

.. list-table::
   :header-rows: 1

   * - via
     - cuts
     - pad on the layer above
   * - V2
     - 15
     - M3, 0.522 x 0.028 um
   * - V3
     - 10
     - M4, 0.508 x 0.024 um
   * - V4
     - 9
     - M5, 0.488 x 0.046 um
   * - V5
     - 1
     - M6, 0.046 x 0.054 um
   * - V6
     - 6
     - M7 strap

So every 0.54 um along each strap an M3 pad 0.52 um wide crosses 15 vertical M3 tracks, which no
vertical wire can then use, and wires that pass beside the column meet the pads' ends. V5 has a
single cut in every stack, so the wide arrays below it add little to the stack's conductance.

The trial rebuilt the top's grid on release_8's global-route database (``pdngen -ripup``, then
``flow/ege_top/pdn.tcl`` with ``add_pdn_connect -layers {M2 M7} -max_columns 2 -ongrid {M3 M4 M5}``)
and ran the flow's detailed route on it at 8 threads, by hand. The global routes, cells and fill are
release_8's. The M3 pads are now 0.054 um wide. Sign-off's IR check ran on the routed trial
(``signoff run --only ir`` with the trial database in place of the final one).

.. list-table::
   :header-rows: 1

   * - figure
     - release_8
     - trial pdn1
   * - violations after the first iteration
     - 35,786
     - 27,522
   * - markers at the end
     - 6, after 49 iterations
     - 0, after 6 iterations
   * - detailed route time, threads, peak memory
     - 51 min, 14, 38.2 GB
     - 34 min, 8, 12.0 GB
   * - routed setup WNS before the ECO, SS
     - -14.42 ps
     - -7.0 ps
   * - routed hold WNS, FF
     - +2.38 ps
     - +3.8 ps
   * - static drop VDD / VSS
     - 1.43% / 1.31% (release_7)
     - 1.49% / 1.59% (10.5 / 11.1 mV), without the partitions' load

These drop figures were read in a scratch build without the partition's sign-off run, so they leave
the partitions' current out (run record top_pdn_2) and are not comparable with release_8's.

The trial database was then taken through the flow's ECO (73 swaps, setup -3.9 ps, hold +2.65 ps),
final and GDS stages and a full sign-off run, by hand. Sign-off's routing check found no marker,
but its DRC check failed on the new stacks:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1840 s
           fail rule/V4.S.1-2-3: 5788 of 'Min. spacing between V4 : 33nm' at (147.90, 405.52) in
           ege_top, (147.90, 401.77) in ege_top, (147.90, 409.31) in ege_top and 5785 more; stock
           blocks have none
           note: the deck ran on 247 of the die's 1232 windows; --seed draws others

Two V4 cuts snapped onto the tracks stand closer than the deck's 33 nm. The stack change is
therefore not in the flow: ``flow/ege_top/pdn.tcl`` keeps the full arrays. The next trial is the
same stack with a cut pitch that the deck accepts (``-cut_pitch``, as the grid's upper stacks
already have), checked by sign-off's DRC before any routing is judged on it.

The two M2 markers of release_8 are gone in the trial too, but their cause, the output buffers of the
``bus_out`` pins over ``u_shard1`` stacked in the trunk's north-west corner (x = 115.3 to 115.6 um,
y = 405 to 410 um), is unchanged, so they may come back in another build.
