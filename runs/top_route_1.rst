Top global route after the clock tree
=====================================

The top's flow ran on the placement of the frozen RTL (run top_place_8, -0.8 ps of setup at the slow corner with ideal clocks, trunk at 57.7%) through its clock tree (run top_cts_2, no timing repair) into global route, with the partitions' 24 um M6 strip, no router reserve on M7 and thirty congestion iterations (run top_route_1). It stopped after 37 minutes with congestion left:

::

   M4    730686   305004   41.74%   2 / 0 /  16
   M5    878826   431809   49.13%   0 / 2 /  28
   M6    991737   212007   21.38%   2 / 0 / 258
   M7   2929602   603592   20.60%   0 / 1 /   8
   Total                             4 / 3 / 310
   [ERROR GRT-0116] Global routing finished with congestion.

The 220 congested gcells of the report lie at the inner edges of the strips, x = 85 to 95 um over the west partitions and 180 to 190 um over the east ones, and mostly between y = 240 and 400 um, over the north partitions. It is the pattern of the trial with a reserve on M7 (run top_groute_2): the trunk's vertical wires fill the M7 tracks over the strip and look for more on M6 past it. The placement before the tree had fitted with 9 gcells of overflow after ten iterations; the tree's long-wire buffers and the clock nets to them add vertical demand in the north half.

Before this, pin access had failed twice (run top_groute_3). The partitions' M4 pins of the mirrored placements lay off the top's M4 tracks, and pins one pitch wider had no access point in any orientation, so the pins went back to a wire's width and the middle channel to 9.96 um. A trial with the instances moved so passed pin access on all 5,500 pins.

Not run on the top, for lack of a routed database: detailed route, extraction, stream-out, the sign-off run in both modes, flat timing on extracted parasitics, the scan and four-state simulations of the routed netlist and the target check. Next: give the trunk's vertical wires more M7, either with narrower M7 straps over the strips or a wider strip where the partition's macros allow, and mend the clock tree first, since its buffers add to the demand.
