Mutants, first run
==================

``signoff run signoff/ege_top.toml --only mutants -j 4`` at commit 1595b9a passed both items in 582 s: the bench caught enough of the 30 mutants drawn over all modules and of the 20 drawn in control logic. The first attempt could not start, because the window run failed on the RTL as Yosys reads it: a signal-indexed part-select on the left of the window's word merge became a negative-offset select that Verilator reads as word 0. The merge is now one select per word.

The CI run on a clean checkout at commit ac1c89c, after the admission change, passed the check again in 340 s with the same draw and the same survivors. Nine mutants survived. Each is to get a better test:

.. list-table::
   :header-rows: 1

   * - mutant
     - place and change
   * - 2
     - ``ege_shard_insert.sv:320``, the clock-gate enable of stash entry 3 inverted
   * - 22
     - ``reset_sync.sv:11``, the first stage never reset
   * - 26
     - ``ege_control.sv:54``, ``test_mode`` stuck at 0 in a clock gate's test enable
   * - 27
     - ``ege_shard_insert.sv:241``, ``kick_entry`` stuck at 0
   * - 95
     - ``ege_ahb_regs.sv:210``, a bit of the ERROR phase constant inverted in the clear request
   * - 98
     - ``ege_shard_insert.sv:169``, ``write_done && y_valid`` stuck at 0 in the kick continuation
   * - 102
     - ``ege_issue_queue.sv:85``, ``bypass`` stuck at 0 in the bank valid of issue queue 3
   * - 106
     - ``ege_shard_insert.sv:336``, the stash write condition inverted
   * - 107
     - ``ege_shard_insert.sv:135``, the queue-tail match stuck at 1 in the pending search

Mutants 22 and 26 change the reset synchronizer's first stage and the test enable of a clock gate, which the functional runs may not reach. Mutants 27, 98, 106 and 107 sit in the kick engine and the stash. Which cases the bench must add to catch each one was not worked out in this run.
