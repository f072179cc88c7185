Mutants, second run
===================

The nine survivors of the first run were each given a test written from Matara-EGE ports and registers, or a reason why none can be written from it. ``signoff run signoff/ege_top.toml --only mutants -j 4`` with the RTL and sign-off configuration of commit 93bb58e, the testbench of this change and the same draw passed both items in 410 s, against 457 s for the committed testbench on the same machine::

   all      93.333 % (at least 85), 28 of 30 caught
   control  90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

The first run had caught 26 of 30 and 15 of 20. Five survivors are now caught, all by the highfield run, and four still survive.

A mutant is drawn in one instance, and four of the five lay in shards 0, 2 and 3, while the kick and stash cases ran in shard 1 alone. Mutants 98 and 106 only needed those cases in their own shard. The highfield run now repeats them in every shard and adds three cases in each, which catch mutants 2 and 27, and a last case for mutant 107 (see Coverage, first run).

.. list-table::
   :header-rows: 1

   * - mutant
     - place and change
     - outcome
   * - 2
     - ``ege_shard_insert.sv:320``, clock-gate enable of stash entry 3 of ``u_shard3`` inverted
     - caught: with the stash of shard 3 full, an insert elsewhere in the shard, after which a stashed key came back new
   * - 27
     - ``ege_shard_insert.sv:241``, ``kick_entry`` of ``u_shard0`` stuck at 0
     - caught: a resident displaced into a bucket whose entry 0 is taken overwrote that entry, and the key there came back new
   * - 98
     - ``ege_shard_insert.sv:169``, kick continuation of ``u_shard2`` stuck at 0
     - caught: kick limit 1 in shard 2 lost the displaced key
   * - 106
     - ``ege_shard_insert.sv:336``, stash write condition of ``u_shard0`` inverted
     - caught: the stash of shard 0 took no entry, and a displaced key came back new
   * - 107
     - ``ege_shard_insert.sv:135``, queue-tail match of ``u_shard2`` stuck at 1
     - caught: a key from before a clear, looked up right behind a new key of its shard, hit with its old slot
   * - 22
     - ``reset_sync.sv:11``, first stage never reset
     - survives
   * - 26
     - ``ege_control.sv:54``, ``test_mode`` stuck at 0 in the test enable of the clear transfer registers' clock gate
     - survives
   * - 95
     - ``ege_ahb_regs.sv:210``, bit 0 of the ERROR phase inverted where it decides whether a refused CTRL.CLEAR issues its request
     - survives
   * - 102
     - ``ege_issue_queue.sv:85``, ``bypass`` stuck at 0 in the bank write of issue queue 3
     - survives

Mutant 22 keeps the first stage of the core reset synchronizer at 1 through a core reset, so the core leaves the reset one edge after the release of the pin instead of two. That behaves exactly as a release one cycle earlier, which is a legal input. The specification lets a credit pulse at the first two edges after the release be lost or counted and gives the length of the walk only as 256 cycles and a few more, so no test at the ports can tell the two apart.

Mutant 26 shows only while ``test_mode`` is high and ``scan_en`` low, where the specification defines no function beyond open clock gates. Every run holds ``test_mode`` at 0, as the sign-off configuration does for the inserted scan ports, but the analysis that would set such a mutant aside did not decide within its time.

Mutant 95 changes only whether a CTRL.CLEAR that is refused during a core reset issues its request, and not the ERROR response, which the core_reset run checks. The request toggle is held while the core is in reset, so the only effect is that the clear transfer registers take the seed and kick limit. The clear after the core reset uses seed 0 and kick limit 8, and the next clear that is issued loads the transfer registers again before the core reads them, so the ports never see the difference.

Mutant 102 writes an arrival that bypasses the empty issue queue of shard 3 also into the queue entry behind the head. That entry is not in use, and a later arrival writes it before it is issued, so the mutant is equivalent. The proof did not finish within its minute.

Not run: a second draw (``--seed``), and the mutant check of the partition's own configuration.
