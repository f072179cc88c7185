Power stacks in the trunk at a cut pitch that the deck accepts
==============================================================

Run record top_pdn_1 showed that the trunk's M2-M7 power stacks at two cuts a layer on the tracks
routed release_8's global route with no marker, but put two V4 cuts 24 nm apart, and sign-off's DRC
found 5,788 V4.S.1-2-3 markers (33 nm). This trial gives the same stacks a cut pitch of 0.096 um,
two tracks of M4 and M5, in ``flow/ege_top/pdn.tcl``:

.. code-block:: tcl

   add_pdn_connect -grid top -layers {M2 M7} -max_columns 2 -ongrid {M3 M4 M5} -cut_pitch {0.096 0.096}

The vias that pdngen generated were read from the database (a query of every generated power via's
cut boxes and pads; the closest two cuts of one via on each cut layer), on release_8's grid, on
top_pdn_1's and on this one. The deck's figures are its via spacing rules.

.. list-table::
   :header-rows: 1

   * - cut layer
     - deck's least spacing
     - release_8 (full arrays)
     - top_pdn_1
     - this trial
   * - V2
     - 18 nm aligned, 27 nm not aligned, 23 to 30 nm corner to corner
     - 18 nm, 15 cuts
     - 18 nm, 2 cuts
     - 54 nm, 2 cuts
   * - V3
     - as V2
     - 34 nm, 10 cuts
     - 18 nm, 2 cuts
     - 54 nm, 2 cuts
   * - V4
     - 33 nm
     - 34 nm, 9 cuts
     - 24 nm, 2 cuts
     - 72 nm, 2 cuts
   * - V5
     - 33 nm
     - 1 cut
     - 1 cut
     - 1 cut
   * - V6 (in the stack)
     - 45 nm
     - 34 nm, 8 cuts
     - 34 nm, 2 cuts
     - 64 nm, 2 cuts

The stack's M3 pad is 0.090 um wide (0.522 um in release_8, 0.054 um in top_pdn_1). The table also
shows that release_8's own V6 cuts in these stacks stood 34 nm apart against the deck's 45 nm; its
sign-off DRC passed on the 247 windows that it drew, so they were either outside those windows or not
read as V6 by the deck. This trial's stacks clear every via spacing rule by construction.

As in top_pdn_1, the trial rebuilt the grid on release_8's global-route database (``pdngen -ripup``,
then the changed ``pdn.tcl``) and ran the flow's detailed route on it by hand at 8 threads, with a
second 8-thread job on the machine. The database then went through the flow's ECO, final and GDS
stages (``make top-gds`` in a scratch clone of commit e98beed with release_8's partition and the
earlier stages marked done), and through a full sign-off run of the top.

.. list-table::
   :header-rows: 1

   * - figure
     - release_8
     - this trial
   * - violations after the first iteration
     - 35,786
     - 28,023
   * - markers at the end
     - 6, after 49 iterations
     - 0, after 5 iterations
   * - detailed route time, threads, peak memory
     - 51 min, 14, 38.2 GB
     - 26.5 min, 8, 11.9 GB
   * - setup before the ECO, slow corner, ECO extraction
     - -14.42 ps
     - -6.65 ps
   * - ECO: gate swaps, register swaps (run record top_eco_4)
     - 81, none
     - 75, 3 registers
   * - setup after the ECO, slow corner, ECO extraction
     - -6.55 ps
     - +10.04 ps
   * - hold after the ECO, fast corner
     - +2.38 ps
     - +3.45 ps
   * - sign-off setup WNS (func, SS)
     - -6.547 ps
     - +7.5 ps
   * - sign-off hold WNS (func and shift, FF)
     - +5.1 ps
     - +4.3 ps
   * - sign-off power of the top
     - 246.5 mW
     - 35.6 mW, without the partitions' load (see below)
   * - sign-off static drop VDD / VSS
     - 1.43% / 1.31%
     - 1.49% / 1.59%, without the partitions' load
   * - sign-off routing check
     - 6 markers
     - pass
   * - sign-off DRC (247 of 1232 windows)
     - pass
     - pass

The scratch build held no sign-off run of the partition, so sign-off took the partitions' power only
from their Liberty views (35.6 mW for the whole top, against 246.5 mW in release_8) and its drop
figures leave the partitions' current out: they are not comparable with release_8's, and the drop
of these stacks under the full load is first measured in release_9. The same holds for run record
top_pdn_1's 1.49% and 1.59%, which came from the same kind of scratch build. For the same reason the
trial's sign-off failed ``levels`` (no run of the partition's own judged its GDS) and ``record``
(power 35.6 mW against the recorded 246.5 mW); every other check passed: 28 of 30, among them slack,
routing, drc, lvs, clocks, electrical, ir, power and goals.

The change is in the flow from commit e98beed, with the ECO's register swaps, and the first release
run with it is release_9. The trial is not a release: its placement, tree and global route are
release_8's, made with the earlier grid.
