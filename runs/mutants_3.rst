Mutants of the partition's own configuration
============================================

The partition's sign-off runs (shard_signoff_5 and shard_signoff_6) drew 30 mutants in the partition
and caught 26 of them. Three of the four survivors now have a test in the ``gradients`` run, written
from Matara-EGE ports and registers and checked against the testbench's FP32 reference model.
``signoff run signoff/ege_shard.toml --only mutants -j 3`` with the testbench of this change and the
same draw::

   all      96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
   control  100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 2 set aside)

The bench passes all twelve runs with the change (``--only bench``, 16 of 16 items, the same figures).

.. list-table::
   :header-rows: 1

   * - mutant
     - place and change
     - outcome
   * - 7
     - ``ege_shard_grad_fifo.sv:28``, push stuck at 1 in the clock-gate enable of input FIFO entry 6
     - caught: each shard's input FIFO is filled to its eight credits behind a window read of the same
       accumulator macro, and eight rounds of 25 beats move the full FIFO's head over every entry
   * - 10
     - ``ege_shard_fp32_add.sv:63``, bit 14 of the lost bits stuck at 0 in the sticky bit of lane 0
     - caught: an accumulator of 2^-15 + 2^-24 + 2^-27 plus 1.0 loses only bit 14 in the alignment,
       and rounds to 0x3F800101 (the mutant gives 0x3F800100)
   * - 27
     - ``ege_shard_fp32_add.sv:63``, ``gap > 26`` read as ``gap > 24`` in the sticky bit of lane 3
     - caught: 1.0 minus 2^-25 (a gap of 25) gives 0x3F800000 (the mutant gives 0x3F7FFFFF)
   * - 17
     - ``ege_shard_insert.sv:138``, slot bit 1 of insert queue entry 2 stuck at 1 in the pending search
     - survives

Mutant 17 cannot be told apart at the ports. The insert queue's tail and the slot counter move on
the same events and both restart at 0 at a clear and a core reset, so entry 2 only ever holds a key
whose slot is 2 modulo 16, and every such slot has bit 1 set. Only a key held at two slots could show
the mutant, and that needs a window write of the table while lookups run, whose results the
specification leaves undefined. With the fault applied to a copy of the RTL, all twelve runs passed.

Not run with this testbench: the top's mutant check (its draw puts each mutant in one shard, and the
new cases run in every shard), and a second draw.
