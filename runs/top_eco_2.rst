Incremental detailed route at the top: DRT-1231 reproduced
==========================================================

The routed ECO and any clean-up of the last markers after detailed route need an incremental
detailed route of the top. Run record top_eco_1 saw it stop on DRT-1231 at partition pins that its
sizing had not touched. Three trials on the routed database of run top_route_3 (4 threads each,
about 22 minutes each, not part of the flow) looked for the cause. Each one read the database,
opened an incremental global route with the partitions seen as plain cells (as the flow's ECO does),
took up the wires of 59 signal nets of two to four pins picked at a fixed stride over the whole top
(one net in 997), closed the global route with the partitions as blocks, and ran
``detailed_route``:

.. code-block:: tcl

   global_route -start_incremental
   odb::dbWire_destroy [$net getWire]      ;# for each picked net
   global_route -end_incremental
   detailed_route -output_drc drc.rpt -verbose 1

.. list-table::
   :header-rows: 1

   * - trial
     - besides the 59 nets
     - result
   * - 1
     - nothing
     - pin access 9.5 minutes, then in the first pass at 60%:
       ``[ERROR DRT-1231] Pin u_shard3/win_wdata[22] does not have access point``
   * - 2
     - ``pin_access`` run on its own before ``detailed_route``
     - the same error at the same pin and the same point of the pass
   * - 3
     - the wires of all 851 nets on partition pins taken up too
     - ``[ERROR DRT-1231] Pin u_result_store.entry_lookup\[2184\]$_DFF_P_/SE does not have access point``
       at 80% of the first pass (2,130 markers by then)

None of the 59 nets touches ``u_shard3/win_wdata[22]`` or that register. So the error is not a
property of the partition's pins (trial 3 fails on a standard cell's scan-enable pin), and running
pin access again does not give the pin an access point (trial 2). The pins that fail belong to nets
whose wires were kept, in a region where the first pass takes up existing wires to clear its
markers. Taking up a failing net and routing again moved the error to the next such pin in run
record top_eco_1 (``win_wdata[22]``, then ``[24]``, then ``[8]``). The cause inside the router is
not known; the router's sources are not on this machine.

What follows for the flow:

- The routed ECO applies threshold-voltage swaps without any new routing (the flow's swap
  session), which stays the only way it changes the routed top.
- If the routed top needs hold buffers (worst hold under the ECO's 8 ps margin on the routed
  extraction), the ECO's incremental route is expected to stop on DRT-1231, and the stage fails.
- The last markers of the top's detailed route can't be cleared by an incremental route either.
  Taking up every wire and routing from the saved guides, which the sign-off command's notes name
  as the other way, costs a whole detailed route at the top (about 80 minutes with the 50-iteration
  cap) and was not tried.
