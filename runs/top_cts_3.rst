Top clock tree: gates at the leaves, a spine, and views with the partition's tree
==================================================================================

The stock tree of runs top_cts_1 and top_cts_2 spread the spine's registers from about 220 to 880 ps.
Four trials on the placement of run top_place_8 (no timing repair, slow corner, placement
parasitics, clock wires at M5's resistance) took it apart one cause at a time.

1. Clock gates copied to the leaves (trial cts1). Every gate's registers are split by halving
   the longer side until a group holds at most 16 registers within 24 um (width plus height); each
   group gets a copy of the gate (ICGx4) at its centre, sharing the gate's enable and test pins.
   The 214 gates became 1,513. The tree builder then meets each copy as it meets a register:

   ::

      cts: 214 clock gates, 1299 copies at their registers
      network latency 244 .. 640 ps   (was 218 .. 884 ps)

   A global route of this tree with 10 congestion iterations left 18 gcells of overflow, all on
   M6 just beyond the strips' inner edges (was 310 after 30 iterations with the stock tree, run
   top_route_1).

2. The latest registers were still 640 ps away because the tree's buffers stood on the trunk's
   edge at x = 159 um and its path ran up and down the trunk twice. A spine was built as the
   specification's clocking section draws it (trial cts2): the pin's net in stages to the die
   centre, an H to the partitions' clock pins, a binary tree to eight taps along the trunk, and
   the tree builder on the tap nets alone. The taps' buffers then stood at the trunk's foot
   (y = 13 um) for registers at y = 131 um, with 370 ps of slew at the gates' clock pins:

   ::

      [INFO CTS-0024]  Normalized sink region: [(89.4326, -0.2), (116.366, -0.2)].
      [INFO CTS-0025]     Width:  26.9338.
      [INFO CTS-0026]     Height: 0.0000.

   Sink clustering had collapsed the band to one row (trial cts3 without it gave true regions),
   and the buffers still went to the foot: the builder takes the floorplan's four placement
   blockages around the trunk as one box around them all, which covers the trunk too, and moves
   every buffer out of it. With the blockages off while the builder runs (rows alone hold cells)
   and no sink clustering (trial cts4), every tap's registers lie within 10 ps of the others' mean:

   ::

      TAP 0 n=2455 mean 614.7 min 580.5 max 625.1
      TAP 3 n=1230 mean 610.6 min 575.8 max 620.5
      TAP 7 n=2068 mean 615.0 min 590.4 max 639.9

   The spread left, about 60 ps, is the copies' own delay between ungated and gated registers.

3. Timing repair on that tree (first stage run) showed hold misses of 303 ps at partition outputs.
   The routed partition's views had been written with ideal clocks, so that their clock-to-output
   left out the partition's tree (113 ps at the slow corner for win_rdata[30], 383 ps with it).
   The abstract session now propagates the clock, and writes the partition registers' mean clock
   arrival for each corner (slow 235.3 ps, typical 181.7 ps, fast 152.9 ps), which the spine's
   delay buffers balance the top's registers against; the 360 ps of the specification's earlier
   text came from an older partition tree.
