Lookup latency with a wait bound of five cycles
===============================================

Counted as the row-data bus is counted, an ID taken in cycle t has its result in cycle t + 11,
one more than the requirements allow. The fixed latency is four cycles plus the longest wait in
an issue queue, which the admission constant 8 bounds at 6. This trial bounded the wait at 5 with
the constant 7 and kept every other stage, so that the result would leave one cycle earlier.

The trial ran on a copy of commit f817a08 with ADMIT_LIMIT 7 and LOOKUP_LATENCY 9. The room
vectors of the store and the issue queues were widened to 2 * LANES + 1 bits, because the
admission checks the held group and four new lanes together, up to 8, which the constant 7 no
longer covers. The testbench was built with Verilator as sign-off builds it, seed 1, once with its
pool of 512 random IDs and once with a pool of 128 IDs in each shard, the requirements' uniform
IDs. The reference model ran the same cases over 10,000 cycles and four seeds.

.. code-block:: text

   constant 8, pool of 512     FIGURE lookup_rate 3.288
   constant 7, pool of 512     FIGURE lookup_rate 3.159
   constant 8, 128 a shard     FIGURE lookup_rate 3.284
   constant 7, 128 a shard     FIGURE lookup_rate 3.151
   constant 7                  FIGURE peak_lookup_rate 4.000

.. list-table:: lookup rate and latency
   :header-rows: 1

   * - case
     - constant 8, as built
     - constant 7, trial
   * - test=workload, pool of 512 random IDs
     - 3.288
     - 3.159
   * - test=workload, 128 IDs a shard
     - 3.284
     - 3.151
   * - model, 128 IDs a shard
     - 3.293
     - 3.154
   * - test=peak
     - 4.000
     - 4.000
   * - longest wait in the model
     - 6 cycles
     - 5 cycles
   * - result after its ID
     - 11 cycles
     - 10 cycles

Test=peak, hits, highfield, overflow, clear, credits and core_reset passed on the trial. The
pipeline model with the constant 7 and an error for a wait over five cycles found no error in
330,595 states (24 s on three threads). With the constant 8 the same check reports an error, so a
wait of six cycles is reachable there.

The rate falls by about 0.13 lookups a cycle in both pools and ends 0.05 under the 3.2 required.
The admission must count all offered lanes against the fullest shard, because ``id_ready`` is
formed before the shards of the offered IDs are known, and one cycle less of headroom costs about
one lane in every eight cycles. The trial was not landed. The design keeps the constant 8, and
the latency of 11 cycles stands as a miss (Design review, C1). The trial's timing was not checked,
since it changed only constants and the width of the room vectors.
