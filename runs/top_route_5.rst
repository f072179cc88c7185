Detailed route of the top on fitted estimates
=============================================

The global-route database of run record top_grt_2 (flow of commit 68ef7e1: fitted wire
capacitance, no critical-nets option, hold margin 10 ps, Feistel as a balanced tree, 5,948 hold
buffers) was routed in detail by the flow's route stage, by hand at 12 threads beside other runs,
starting at 18:44. It is the first detailed route of the top since release_5.

.. list-table:: router violations after each iteration
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 3
     - 5
     - 10
     - 15
     - 20
     - 30
     - 40
     - 45
   * - release_5
     - 62,858
     - 15,784
     - 2,905
     - 955
     - 327
     - 137
     - 103
     - 54
     - 61
     - 36
   * - this run
     - 43,272
     - 10,590
     - 1,812
     - 691
     - 185
     - 106
     - 54
     - 23
     - 17
     - 15

The route carries a third fewer violations than release_5's at every iteration, and reached 15 after
46 iterations in about two hours. Its iterations after the 40th took 4 to 6 minutes each. The 13
markers of the 40th iteration's report are 10 metal spacings and 3 shorts on M2 to M4. Four sit at
the trunk's west edge beside the north-west partition (x = 115.18 um, y = 404 to 413 um), two in the
north-east square (x = 147.5 um, y = 404.8 um), and the rest beside the M7 strap pairs that stand 1.0
to 1.1 um inside the trunk's edges (x = 116.4 to 116.8 um and 157.4 to 157.6 um), at several
heights. The narrower trunk brought those pairs 0.1 to 0.2 um closer to its edges than in release_5.

When this record was written the 47th of the 50 iterations was running, so the routed database, its
extraction and the check of global route against that extraction (``scripts/slack_correlation.py``,
the test of run record top_rc_2) had not been made. No ECO, GDS or sign-off ran on this route.
