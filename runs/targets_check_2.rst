Target check: utilization on the frozen design
==============================================

In run targets_check_1 the target check judged utilization at RTL freeze on ``3_place_freeze.odb``, the database that placement writes right after ``buffer_ports``. Timing-driven global placement runs before it and keeps its own electrical repair, so that database is not the frozen design. At the top it held 7,357 ``place`` buffers, 1,390 ``wire`` buffers and 608 ``load_slew`` buffers (1,329 um2), 325 resized cells and 5,482 synthesized buffers fewer than the floorplan, and the trunk read 59.05% and the partition 53.05%.

The check now builds the frozen design from two databases of each level. It takes every cell and tap of ``2_floorplan.odb`` with its floorplan master, and adds the cells of ``3_place_freeze.odb`` that the floorplan does not hold and that carry the names ``buffer_ports`` gives (``input20070``, ``output20634``). The outline, the core, the blockages and the partition placement come from ``3_place_freeze.odb`` as before, and it must still match the final layout. The check fails the target when the floorplan's outline, core, macros or ports differ from the freeze database's, when a cell under those names is not a buffer, when the number of such buffers differs from the number of ports whose net holds that buffer alone, or when the buffered input and output ports differ from the counts that ``buffer_ports`` reports in the placement log (``RSZ-0027`` and ``RSZ-0028``). The placement logs are new inputs of the check, because without them a freeze database with some port buffers taken out would still balance.

The check ran, reading only, on the placements of run targets_check_1, with ``3_place.odb`` of each level in the place of the final layout, the placed abstract's Liberty and release_5's sign-off runs, as in that run. No layout stage was run. The command, with ``B`` for that build folder::

    TARGETS_THREADS=2 python3 scripts/check_targets.py --shard-odb B/ege_shard/3_place.odb --top-odb B/ege_top/3_place.odb \
      --shard-floorplan-odb B/ege_shard/2_floorplan.odb --top-floorplan-odb B/ege_top/2_floorplan.odb \
      --shard-freeze-odb B/ege_shard/3_place_freeze.odb --top-freeze-odb B/ege_top/3_place_freeze.odb \
      --shard-place-log B/ege_shard/logs/3_place.log --top-place-log B/ege_top/logs/3_place.log \
      --shard-place-odb B/ege_shard/3_place.odb --top-place-odb B/ege_top/3_place.odb \
      --shard-ir release_5/signoff/ege_shard --top-ir release_5/signoff/ege_top \
      --shard-lib-slow B/ege_shard/abstract_place/ege_shard_slow.lib \
      --shard-lib-fast B/ege_shard/abstract_place/ege_shard_fast.lib --top-sdc constraints/ege_top_func.sdc --out targets.txt

Utilization
-----------

::

    ege_shard frozen design: 27981 cells and taps of the floorplan database, 3335.5 um2, and 251 port buffers of buffer_ports, 18.3 um2; 2 signal ports carry none
    ege_shard left out of the frozen design: 1735 cells that placement's repair added (196.6 um2), 2372 floorplan cells it removed and 19 it resized, which count with their floorplan masters
    target partition_utilization: 52.98% at freeze (53.05% after buffer_ports, 53.07% placed, 53.07% final) (limit at most 53.0%, compared at 0.1 point) pass
    ege_top frozen design: 59080 cells and taps of the floorplan database, 9601.2 um2, and 1556 port buffers of buffer_ports, 113.4 um2; 659 signal ports carry none
    ege_top left out of the frozen design: 9355 cells that placement's repair added (1329.1 um2), 5482 floorplan cells it removed and 325 it resized, which count with their floorplan masters
    target trunk_utilization: 53.88% at freeze (59.05% after buffer_ports, 59.40% placed, 59.40% final) (limit at most 58.0%, compared at 0.1 point) pass

.. list-table::
   :header-rows: 1

   * - judged design
     - partition
     - trunk
     - result
   * - ``3_place_freeze.odb`` (run targets_check_1)
     - 53.05%
     - 59.05%
     - both FAIL
   * - floorplan cells and port buffers (this run)
     - 52.98%
     - 53.88%
     - both pass
   * - the same, with release_5's partition floorplan (115.074 um)
     - not measured
     - 53.88%
     - partition FAIL
   * - the same, with 20 input buffers taken out of the top's freeze database
     - 52.98%
     - not measured
     - trunk FAIL

The two bad inputs read::

    target partition_utilization: not measured, the floorplan database's outline 115.074 x 198.720 um is not the freeze database's 115.182 x 198.720 um (limit at most 53.0%, compared at 0.1 point) FAIL
    target trunk_utilization: not measured, the freeze database buffers 544 input and 992 output ports, buffer_ports reported 564 and 992 in B/ege_top/logs/3_place.log (limit at most 58.0%, compared at 0.1 point) FAIL

The second input is a copy of the top's ``3_place_freeze.odb`` written by ``tests/fixtures/targets/remove_port_buffers.tcl`` with ``REMOVE_COUNT=20``, which takes out ``input20070`` to ``input20089`` (at ``grad_data``) and joins each port net again to the buffer's loads. The partition's 52.98% (52.978%) passes at the reading to 0.1 point, 0.07 point below a miss. Both rows for these targets are taken out of ``signoff/pending``.

Ports without a port buffer
---------------------------

The ports that ``buffer_ports`` left without a buffer are the clocks, one port without a load, and ports whose net already held a single buffer. In the partition they are ``core_clk`` and ``lk_valid``, which drives a synthesized BUFx2. At the top, besides ``core_clk``, ``hclk``, ``htrans`` (no load) and ``haddr``, 655 inputs (576 ``bus_in`` bits, 52 ``id_data`` bits, 16 ``scan_in`` bits, 9 ``hwdata`` bits, ``core_rst_n`` and ``test_mode``) had a BUFx12f or BUFx16f ``wire`` buffer of global placement's repair at the port before ``buffer_ports`` ran. The frozen design as judged has no buffer at those ports. A BUFx2 at each of the 655 would add 47.7 um2 and bring the trunk to 54.15%, still within the target.

Not run
-------

The partition clock skew items fail as in run targets_check_1, because the placed top has no clock tree, so the check's verdict is TARGETS FAIL with 2 of 11 failed. All other items are unchanged and read as in that run. ``make signoff`` has not run the changed check.
