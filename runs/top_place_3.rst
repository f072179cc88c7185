A partial placement blockage over the trunk's north-east end (trial, not in the flow)
=================================================================================

The 20 x 20 um square at the trunk's north-east end (x = 140 to 160 um, y = 400 to 420 um) held
349.7 um2 of cells in 400 um2 after release_6's global route, and its detours set that stage's
timing (run record release_6). Its cells after the tree, by origin:

.. list-table::
   :header-rows: 1

   * - cells
     - um2
     - count
   * - gradient lanes' registers (``u_grad_dispatch.g_lane[*]``)
     - 85.5
     - 238
   * - unnamed logic gates
     - 67.7
     - 535
   * - hold buffers
     - 40.1
     - 550
   * - long-wire buffers of ``repair_design``
     - 35.1
     - 125
   * - input port buffers
     - 33.0
     - 370
   * - placement repair buffers
     - 22.7
     - 257
   * - north bus station
     - 20.8
     - 57
   * - gradient queues
     - 18.2
     - 51
   * - output port buffers
     - 11.9
     - 163

At freeze (after global placement) the square held 243.1 um2; the port buffers come in at
placement's legalization, since every pin of ``grad_*`` east of x = 159.46 um and the 162 east pins
of ``bus_out`` stand over the north-east partition, and the nearest rows are this corner's. The hold
buffers and tree cells come after.

Trial: a partial blockage over the trunk's top 20 um and east 22 um, at a maximum density of 50%,
present only during global placement (``odb::dbBlockage_create``, ``setMaxDensity``, destroyed before
legalization), on release_6's floorplan, at 4 threads, with the tree and global route of run record
top_cts_7's flow.

.. list-table:: the square and the stages
   :header-rows: 1

   * - state
     - release_6 (no blockage)
     - with the blockage
   * - square at freeze
     - 243.1 um2
     - 119.7 um2
   * - square after placement
     - 296.2 um2
     - 166.4 um2 (416 input buffers)
   * - square after the tree
     - 347.9 um2
     - 233.0 um2 (758 hold buffers)
   * - placement WNS / TNS
     - -6.95 / -65.4 ps
     - -6.18 / -166.9 ps
   * - tree WNS / TNS, hold buffers
     - -15.93 / -249.2 ps (no useful skew), 1,234
     - +0.80 / 0 ps (with useful skew), 1,365
   * - global route
     - no overflow after 15 extra iterations
     - 27 overflows after 30 extra iterations, ``GRT-0116``

The global placer honours the partial blockage, and the tree stage met timing on it. But global
route failed: the overflow sits at y = 412 to 416 um at the trunk's east edge (x = 153 to 159.6 um)
and west edge (x = 114.6 to 115.1 um), horizontal, on nets of the port buffers and ``bus_out``. The
port buffers stay in the corner, and the logic they feed now lies farther away, so more wire crosses
the corner. The square's cells are not its cause alone: the pins over the north-east partition
bring about 360 signals (some 200 of ``grad_*`` and 162 of ``bus_out``) into the trunk through its
top corner. The trial is not in the flow.
