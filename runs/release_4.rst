Fourth release run from a clean checkout
========================================

``make signoff`` ran on a clean clone of commit 015f9e7 with an empty build folder, started at
02:38. It was stopped at 05:49 in the top's detailed route, at iteration 13, because the route was
converging more slowly than release_3's and the top's ECO, GDS, sign-off run (about 64 minutes) and
the project's own scripts could no longer end within the session. No top sign-off row came from it.

Partition
---------

Layout 25 minutes, sign-off run 8 minutes: ``SIGNOFF PASS ege_shard: 27 passed``, with the figures
of run shard_signoff_6 (setup +9.9 ps, hold +5.1 ps, 52.73 mW). The sign-off command judged its
record item not applicable in the clone, whose folder has no locked limits beside it, so the clone's
``runs/signoff.csv`` was not rewritten; its rows equal the committed ones.

Top
---

Placement (-2.35 ps), tree (-33.53 ps) and global route (-19.84 ps, TNS -0.61 ns, no overflow)
repeated release_3 and run record top_grt_1 to the picosecond. The global route is the first one in a
release with the tenth of the nets with the least slack on the layers of least resistance.

Detailed route used 8 threads. Markers after each iteration:

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 10
     - 12
   * - markers
     - 62,820
     - 15,983
     - 14,937
     - 3,096
     - 1,467
     - 944
     - 302
     - 257
   * - minutes
     - 15.4
     - 15.3
     - 12.4
     - 8.0
     - 4.3
     - 2.8
     - 2.9
     - 

Release_3, whose global route put no net on chosen layers, had 528 markers after 5 iterations and
180 after 10. Of the 302 markers after iteration 10, 226 lie in one 20 x 20 um square at the north
end of the trunk (x = 140 to 160 um, y = 400 to 420 um) and 33 in the square below it; they are
spacing, end-of-line and short markers on M2 to M4 and V3. The three markers that release_3 left
after 50 iterations were at the same end of the trunk.

Cell density there
------------------

The cell area in the top 20 um of the trunk (889.9 um2 of rows, under the north pins) was counted
on the databases of this run (fill, decap and taps left out):

.. list-table::
   :header-rows: 1

   * - stage
     - cell area
     - share of the rows
   * - placement
     - 644.5 um2
     - 72%
   * - clock tree and repair
     - 775.8 um2
     - 87%
   * - global route
     - 777.7 um2
     - 87%

In 10 x 10 um squares the east half reached 85 to 93% after global route, against about 60% over
the rest of the trunk. The tree stage added 97 um2 of hold buffers, 15 um2 of clock buffers and the
gradient dispatch's clock gate copies (51 ICGx4, 15.6 um2). In the top 30 um, 90 um2 of hold
buffers stand in the east half, below the gradient pins, and 48 um2 in the west half. The rest of
the gradient dispatch (158 um2), the bus station (101 um2), port buffers (93 um2) and long-wire
repeaters (97 um2) fill most of the rest.

A trial placement with a placement blockage of at most 60% density over that band (not part of the
flow) failed: the detailed placer treated the band as fully blocked, moved cells by 3.3 um on
average (9% more wire length), left the band's tap cells flagged, and setup fell to -16.0 ps.

What was not run
----------------

The top's routed ECO, GDS, sign-off run, flat timing, gate simulations and the target check.
