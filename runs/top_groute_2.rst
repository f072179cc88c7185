Top global route with the partitions' M6 strip
===============================================

The first global route of the top (run top_groute_1) left the cause of its overflow open. Two findings settled it. The global router blocks every layer over a block instance, M7 too, whatever the abstract's obstructions say, so the M7 tracks over the partitions were never counted; with the partition master seen as a plain cell while the router runs, it honours the obstructions. The trunk's vertical tracks alone then fall short of the 2,137 nets measured at one cut, and the router pushed the excess sideways into the partitions, where no horizontal layer was free (23,755 gcells of overflow on the placement of top_place_7, ten congestion iterations).

The partitions therefore leave M6 to the top in a strip along the pin edge, so that the trunk's signals can step out on M6 and run on M7 over the partition. Trials on the placement of top_place_7, ten congestion iterations each:

.. list-table::
   :header-rows: 1

   * - strip
     - router reserve
     - overflow
   * - none, master as a block
     - M3 to M7 30%
     - 67,130 (three iterations)
   * - none
     - M5 to M7 30%
     - 23,755
   * - 20 um
     - M5 to M7 30%
     - 6,826
   * - 30 um
     - M5 to M7 15%
     - 639
   * - 40 um
     - M5 to M7 15%
     - 159

A 40 um strip lies over the table macros, which obstruct M1 to M4, and the partition's own global route then overflowed, so the strip became the 24 um link strip between the tables and the pin edge. On a placement of the same RTL with the 24 um abstract (the stages of top_place_7, -4.0 ps at the slow corner) the trials gave:

::

   24 um strip, reserve M5 to M7 15%
   M6   984247  152366  15.48%   2 / 0 / 1146
   M7  2278924  398289  17.48%   1 / 0 /    2
   Total                          5 / 1 / 1154

   24 um strip, reserve M5 and M6 15%, none on M7
   M6   984247  128647  13.07%   2 / 0 /    9
   M7  2938159  451001  15.35%   0 / 0 /    0
   Total                          2 / 0 /    9

In the first, the overflow lay on M6 within 9 um beyond the inner edge of the strip, falling off with distance from it (78 gcells at the edge, 1 at 9.7 um), between y = 140 and 280 um around the middle channel. The vertical wires had filled the M7 tracks over the strip and ran on along M6 for more. M7 at the top carries only long wires and the supply straps, so the flow keeps no reserve on it. The partition's own global route with the 24 um strip ended without overflow. Not run: a trial without the strip at a fixed reserve, and any trial with thirty congestion iterations, which the flow uses.
