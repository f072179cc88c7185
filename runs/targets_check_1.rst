Target check: utilization at RTL freeze and the summed drop
===========================================================

The requirements set utilization at RTL freeze, and the target check judged it on the placed databases after timing repair, where release_5 read 53.09% in the partition and 58.25% in the trunk. Placement of both levels now writes ``3_place_freeze.odb`` right after ``buffer_ports`` and before ``repair_design``, as a stage output, and the check judges that database. The figures after placement's repair and of the final layout are listed beside it, unjudged. The check also fails when the frozen database's outline or partition placement is not the final layout's, so that a database of an earlier outline cannot stand in for it.

Both levels were placed again from this commit's flow, with the partition 115.182 x 198.720 um and the trunk 44.280 um, at three threads in a scratch build (partition synthesis to placed abstract in 5 min, top synthesis to placement in 17 min, 843 s of it in placement). The placed top read -9.5 ps worst setup slack at the slow corner (TNS -52.8 ps) and the partition +25.1 ps. Only placement was run, so the check read ``3_place.odb`` of each level in the place of the final layout, the placed abstract's Liberty for the clock arrivals, and release_5's sign-off runs for the drops.

Utilization
-----------

.. list-table::
   :header-rows: 1

   * - judged database
     - partition
     - trunk
     - result
   * - ``3_place_freeze.odb`` of this flow
     - 53.05%
     - 59.05%
     - both FAIL
   * - the same, with 1,000 DFFHQNx1 added to the partition (291.6 um2)
     - 54.36%
     - 59.05%
     - both FAIL
   * - release_5's ``3_place.odb`` (115.074 um partition) against this flow's layout
     - 53.09%, outline differs
     - 58.25%, ``u_shard0`` moved
     - both FAIL
   * - ``2_floorplan.odb`` of this flow (no port buffers, not placed)
     - 52.90%
     - 53.25%
     - both pass

The check's lines on the flow's own databases::

    partition at freeze: core 22236.8 um2, cells and taps 3370.4 um2, macros 8426.9 um2, utilization 53.05%
    target partition_utilization: 53.05% at freeze (53.07% placed, 53.07% final) (limit at most 53.0%, compared at 0.1 point) FAIL
    trunk at freeze: 115.182 .. 159.462 x 12.000 .. 419.400 um, 18029.0 um2 free of 18039.7, cells and taps 10645.6 um2, utilization 59.05%
    target trunk_utilization: 59.05% at freeze (59.40% placed, 59.40% final) (limit at most 58.0%, compared at 0.1 point) FAIL

and on release_5's placement of the earlier outline::

    target partition_utilization: 53.09% at freeze (53.07% placed, 53.07% final), the frozen design's outline 115.074 x 198.720 um is not the final layout's 115.182 x 198.720 um (limit at most 53.0%, compared at 0.1 point) FAIL

So the check has not been seen to pass on a placement of the current flow, and the built outline misses both targets as judged. There are two causes. The partition's rows start at whole sites and rows, 1.026 um and 1.080 um inside the outline, so its core is 22,236.8 um2 where the derivation counts 22,265.2 um2. With the derivation's core the judged database would read 52.99%. In the trunk, timing-driven global placement keeps the buffers and sizes of its own electrical repair (``keep resizer changes at: 1`` in the log): 4,300 and 1,793 buffers at the top, 931 um2 net beyond the frozen netlist and its 1,556 port buffers, against 17 um2 net in the partition. Without them the trunk reads 53.88% (9,601.2 um2 of the floorplan's cells and taps and 113.4 um2 of port buffers). Release_5's placed trunk held 10,553.7 um2 after repair, against 10,710.0 um2 here. The fitted wire capacitance that the top's placement now uses may account for the difference, but the two were not separated.

Both misses stand in ``signoff/pending`` with these figures. Meeting them needs a decision on the outline or on global placement's repair, and neither was changed here.

Summed static drop
------------------

The check reads each level's drop per rail from its sign-off run's ``report.json`` and required the top's ``macro_power_mw`` to reach four times the partition's ``power_mw``. That figure comes from sign-off's power check, not from the analysis behind the drop, so a top run whose IR solver was given no load on the partitions still passed. The bad input is a copy of release_5's top ``report.json`` with ``ir/VDD.tcl`` and ``ir/VSS.tcl``, from which the four ``u_shard`` entries of the instance power were removed. The check before the change read it as::

    top macro power 210.920 mW against 4 x 52.730 mW of the partition
    target ir_drop_VDD: 2.044% (partition 0.618% + top 1.426%) (limit at most 3.0% summed over the two levels) pass

The check now also reads the instance power that the top's analysis of each rail was given, and every partition must carry at least 99% of the partition's own power. On the same input::

    top VDD analysis load, mW: u_shard0 0.000, u_shard1 0.000, u_shard2 0.000, u_shard3 0.000
    target ir_drop_VDD: not measured, the partition load is missing from the top's VDD analysis (u_shard0 carries 0.000 mW, 52.730 mW expected) (limit at most 3.0% summed over the two levels) FAIL
    target ir_drop_VSS: not measured, the partition load is missing from the top's VSS analysis (u_shard0 carries 0.000 mW, 52.730 mW expected) (limit at most 3.0% summed over the two levels) FAIL

A copy of the top's ``report.json`` without the ``drop/VDD`` item fails ``ir_drop_VDD`` with "the top's run gives no drop on VDD". On release_5's own runs both rails pass, 2.044% and 1.941%, with 52.730 mW on each partition in both analyses.

Not run
-------

Clock tree, routing and sign-off were not run on the new outline, so the final figures above are placement's. The partition clock skew items failed on the placed top, whose partition clock pins hang on the unbuilt clock net; they are meant for the final layout. ``make signoff`` has not run the changed check.
