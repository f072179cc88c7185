Flat timing and gate simulations of the placed levels
=====================================================

The routed top does not exist yet (run top_route_1), so the project's own checks that read it ran on the placed databases of commit 6a76e76 instead, the partition's simulations also on its routed netlist. None of these figures is a sign-off figure.

Flat timing (``scripts/flat_timing.py --estimate build/ege_top/3_place.odb build/ege_shard/3_place.odb --ideal-clocks``) links both netlists, with the partition's netlist in each of the four placements, placement parasitics and ideal clocks:

::

   mode   corner  setup WNS   setup TNS  hold WNS  hold TNS
   func   slow        -0.77       -1.50     24.33      0.00   FAIL
   func   fast       189.91        0.00      6.52      0.00   pass
   shift  slow      7264.20        0.00     28.22      0.00   pass
   shift  fast      7580.58        0.00      8.84      0.00   pass

The one setup miss lies inside the spine (``u_ingress.g_lane[1].x[47]`` to ``g_issue[2].u_issue_queue.lk_hash[9]``). Across the partition boundaries the worst setup slack is +85.9 ps, from ``u_shard1`` (MX) to the spine, and the worst hold slack +39.1 ps, into ``u_shard1``. With ideal clocks these figures leave out the skew between the levels, which the top's clock tree does not yet control.

The gate-level simulations passed on every netlist they ran on:

.. list-table::
   :header-rows: 1

   * - level and netlist
     - scan shift
     - four-state reset
   * - ``ege_shard``, routed (``6_final``)
     - 4 chains, 3,322 flops, 3,580 bits, pass (11 s)
     - 9 control outputs, pass (7 s)
   * - ``ege_top`` with the partition, placed (``3_place``)
     - 21 chains, 28,104 flops, 77,658 bits, pass (299 s)
     - 6 control outputs, pass (28 s)

Not run: flat timing on extracted parasitics with the trees built, the simulations of the routed top, and the target check, which needs both levels' sign-off runs and fails without the top's.
