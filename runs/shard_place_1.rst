Partition placement, first run
==============================

The first placement of the full ``ege_shard`` RTL on its derived outline, 115.074 x 198.720 um, with the six macros in three columns (accumulators at the west edge facing the adder channel, the two table macros facing the link strip at the east edge), scan flops swapped in at the floorplan and four chains stitched by location after global placement.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells (without taps)
     - 23,057, of them 3,322 scan flops
   * - SLVT share of cells
     - 11.8% (LVT 24.1%, RVT 64.1%)
   * - utilization (cells, taps and macros over the core)
     - 0.530
   * - worst setup slack, slow corner, ideal clocks
     - +52.9 ps
   * - worst hold slack, fast corner, ideal clocks
     - +13.6 ps

The worst setup path runs from the accumulate scheduler's history register through the window and port muxes to a data pin of ``u_way0_ram`` (868 ps of arrival against 920 ps required), so the compare after the macro read is not the limit at this stage.

The early sign-off of this database passes lock, placement (taps), constrained, exceptions and sdc once the case analysis carries its reasons, the clock ports have a driver, and the shift-mode ports have a budget (build/signoff/early_shard).

Not judged here: clock tree, routing, parasitics. The figures rest on the memory's single typical view with a 10% derate, so they are estimates for the macro paths.
