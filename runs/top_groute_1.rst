Top global route, first judgement of the track budget
=====================================================

The placement of run top_place_7 was routed globally on M2 to M7, with the layer adjustments of ``flow/ege_top/groute.tcl`` (M2 0.5, M3 to M7 0.3) and three congestion iterations; a run with thirty iterations on an earlier placement had been stopped after more than an hour.

::

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2        528854   182177     34.45%       4 / 1 /  6353
   M3        926250   542579     58.58%       1 / 8 / 43674
   M4        722543   320089     44.30%       4 / 1 /  2003
   M5        672697   403258     59.95%       1 / 6 / 11444
   M6        534474   123419     23.09%       4 / 1 /   585
   M7        485215   279005     57.50%       0 / 4 /  3071
   Total    3870033  1850527     47.82%      14 / 21 / 67130

The overflow lies on the vertical layers M3 and M5, as the track budget of the specification expects for the trunk, but the 16,954 congestion regions of the report do not all lie in the trunk: they spread from x = 80 to 200 um, into the partitions on both sides, and from y = 120 to 320 um, where the partitions' pin groups face the trunk. Many read "capacity 0, usage 1" on gcells at and just inside a partition edge. The partition abstract obstructs M1 to M6 over its whole outline, pins included, so one reading is that every connection to a partition pin starts in a gcell without capacity. A trial that cut the obstruction of the partition master back by 1.2 um from the pin edge on M2, M4 and M6, in a copy of the database, gave exactly the same resources and overflow, so that reading is not confirmed and the cause of the regions inside the partitions is not settled.

Next: find why the router places demand on gcells inside the partitions, let a global route finish its congestion iterations, and then read the trunk's own overflow on M3 and M5 against the budget of 1,484 vertical signals, with M7 over the partitions as its reserve. As it stands, the route does not show the budget to be met.
