Partition sign-off with hold repair in the routed ECO
=====================================================

Run shard_signoff_5 failed on one hold endpoint at the fast corner (-0.73 ps, ``lk_hash[53]`` to
``u_lookup.probe_key[53]``). The routed ECO stage swapped threshold voltages for setup and repaired no
hold, so the swaps used up the margin that the repair after global route had left.

The ECO stage now repairs hold after the swaps: delay buffers are inserted on the extracted
parasitics with a margin of 8 ps, the fillers are taken out, every cell that was already placed is
locked while the detailed placer places the new buffers, and the fillers go back before the
incremental route. The stage's log::

   [INFO RSZ-0046] Found 15 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 15 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max 13.05
   worst slack min 8.51

Run shard_signoff_6 is the whole sign-off run on that build (commit ee7ab37 of the flow, a clean
worktree, ``signoff run signoff/ege_shard.toml -j 5 --record``). It ends in SIGNOFF PASS with every
check passing in both modes, and its figures are recorded in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - shard_signoff_5
     - shard_signoff_6
   * - setup slack, SS
     - +8.7 ps
     - +9.9 ps
   * - hold slack, FF
     - -0.73 ps (1 endpoint)
     - +5.1 ps
   * - clock-pin slew, TT
     - 27.8 ps
     - 27.8 ps
   * - port skew
     - 28.8 ps
     - 28.8 ps
   * - static IR drop
     - 0.64%
     - 0.64%
   * - power, TT
     - 52.7 mW
     - 52.7 mW

Not judged by the command here: the partition in its four placements, which flat timing of the
assembled top covers once the top is routed. A first run of the same build from the working tree
was stopped because the testbench there held unfinished changes.
