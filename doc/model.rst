Reference model
===============

The reference model of Matara-EGE is a Python module, ``model/ege_model.py``, with two Murphi models beside it. The Python model is bit-exact for results, fetch requests, gradient accumulators and table words, and cycle-level for admission, latency and throughput. It follows Matara-EGE ports and registers (the interface specification) and uses only the standard library and NumPy. The Murphi models check the protocols between spine and shard and the shard pipeline for ownership, order and deadlock.

Cycle conventions
-----------------

The model steps from edge to edge. A value launched at edge n is seen during cycle n and captured at edge n+1. An ID taken at edge E is in the ingress register from E, enters its shard's issue queue or the issue register at E+1, and is issued at E+1+w, where w is its wait in the queue. The macros take the address at E+2+w, the shard's result flop captures at E+3+w, and the spine takes the result at E+4+w. The output register takes the result at E+10, so w must not exceed 6. At w = 6 the result arrives at the edge at which it leaves, so the result output register must be loaded from the shard link directly at that edge. An ID offered in cycle E-1 therefore has its result on ``res_*`` in cycle E+10, 11 cycles later, counted as for the row-data bus, whose ``bus_in`` of cycle t is on ``bus_out`` in cycle t+3.

The model makes the following choices where the interface specification leaves the detail open.

.. list-table:: rules of the model beyond the interface specification
   :header-rows: 1
   :widths: 30 70

   * - subject
     - rule
   * - idle-cycle grant
     - While a shard's ``idle_req`` is high, the spine grants that shard one idle cycle in every cycle. The grant enters the issue queue behind the lookups already there and is counted in B of the cycle in which it is granted. The spine registers ``idle_req`` once before it uses it.
   * - insert steps
     - An insert or kick step is one read of both table macros in a free cycle and one write in a later free cycle, so an insert without kicks needs two free cycles.
   * - kick step
     - The write of a new key over entry 0 of its way-0 bucket is part of the insert. Each following read and write of the entry held in the kick register is one kick step and is counted under KICKS. After KICK_LIMIT kick steps the entry still held goes to the stash. With KICK_LIMIT = 0 the displaced resident goes straight to the stash.
   * - fetch request
     - A request leaves at the earliest one cycle after its result, oldest first, on the lowest lanes that hold a credit.
   * - ``grad_ready``
     - The flop is loaded high when every shard's spine queue, plus the beats in the gradient ingress register, plus the beats of the transfer taken at the same edge, leaves room for four more beats. Pops are not counted.
   * - gradient credit
     - ``gr_credit`` pulses at the edge at which a beat leaves the shard FIFO. The spine counts the pulse one edge later, so a credit returns four cycles after the beat was sent.
   * - accumulate pipeline
     - A beat reads its macro at issue, passes four adder stages and is written five cycles after issue (six at ACC_LANES = 2). A beat for the same slot and position issued exactly four cycles earlier forwards its sum from the last adder stage. A beat waits while an earlier beat for the same slot and position is in any other stage, and while its macro is written in that cycle.

Figures
-------

The figures below are printed by ``python3 model/figures.py``, which runs in about 30 seconds. Lookup rates are the mean of four seeds over 10,000 cycles after warm-up. Each seed draws its own pool of 128 IDs in every shard, except in the rows that name a random pool of 512 IDs, which is not balanced over the shards.

.. list-table:: throughput and latency
   :header-rows: 1
   :widths: 60 20 20

   * - case
     - figure
     - target
   * - uniform IDs, hits only, pool of 128 IDs a shard, admission constant 8
     - 3.293 lookups/cycle
     - at least 3.2
   * - same, admission constant 7
     - 3.154 lookups/cycle
     -
   * - uniform IDs from the same pools, one miss in sixty, constant 8
     - 3.279 lookups/cycle
     - at least 3.2
   * - same, constant 7
     - 3.148 lookups/cycle
     -
   * - uniform IDs, hits only, random pool of 512 IDs, admission constant 8
     - 3.271 lookups/cycle
     -
   * - same, admission constant 7
     - 3.145 lookups/cycle
     -
   * - hits, every group in four shards
     - 4.000 lookups/cycle
     - 4.0
   * - all new IDs, every group in four shards, first 250 cycles
     - 1.35 lookups/cycle
     -
   * - all new IDs into one shard, first 600 cycles
     - 0.315 lookups/cycle
     -
   * - largest wait in an issue queue, every run with grants counted
     - 6 cycles
     - at most 6
   * - lookup latency, one ID on a quiet engine taken in cycle t
     - result in cycle t + 11
     - at most t + 10 (missed)
   * - gradient rows, one shard, ACC_LANES = 4, distinct or repeated slot
     - one row in 4.02 cycles
     - one in 4
   * - gradient rows, one shard, ACC_LANES = 2, distinct or repeated slot
     - one row in 8.04 cycles
     - one in 8
   * - gradient rows rotating over four shards, ACC_LANES = 4
     - 0.994 rows/cycle
     -
   * - gradient rows to random shards, ACC_LANES = 4
     - 0.681 rows/cycle
     -

The small excess over four and eight cycles a row is the start of the run. A new key costs its shard two free cycles, so a stream of new IDs runs at about a third of a lookup per shard and cycle. Every result, fetch request and accumulator word of these runs agrees with an in-order functional model, and no result was late.

Hash
----

The hash is checked structurally, by its inverse. ``unhash`` undoes each step in turn: the suffix parity by y xor (y >> 1), the whitening by the same constants, and each Feistel round by (L, R) = (R' xor F(L', K), L'). H(H^-1(h)) = h and H^-1(H(x)) = x held for 100,000 random values under random seeds, and the inverse is used to build colliding key sets with chosen shard and buckets.

.. list-table:: hash as specified, 1,024 IDs a set, kick limit 8
   :header-rows: 1

   * - set
     - IDs per shard
     - largest way-0 bucket
     - chi-square per degree of freedom (way 0)
     - kicks
     - insert failures
   * - uniform
     - 241, 261, 264, 258
     - 6
     - 1.00
     - 1
     - 0
   * - sequential
     - 256 each
     - 5
     - 1.10
     - 0
     - 0
   * - differing only in bits 50 and up
     - 512, 0, 0, 512
     - 36
     - 10.39
     - 594
     - 59
   * - even IDs
     - 512, 0, 0, 512
     - 6
     - 1.89
     - 0
     - 0

The reach of the specified hash is good: the probability that a bucket bit flips when one ID bit flips lies between 0.458 and 0.545 for every pair. The spread is not. Bit i of y is the parity of x[63:i], so y[0] xor y[1] = x[0] and every set with a fixed ID bit 0 falls into two shards. IDs that differ only in bits 50 and up leave y[49:0] with one bit of information, and three rounds of the Feistel network, whose round function has a single AND, do not spread 14 bits over the bucket fields: all 16,384 such IDs put 160 keys into one way-0 bucket against 32 expected, and 1,024 of them drop 59 keys. This is the failing case of the design review (shard and buckets from too few ID bits) in a new form.

The model therefore carries a revised hash (``hash_id_revised``), which is recommended for the interface specification:

#. x = ID xor seed.
#. shard[0] is the parity of x and 64'hDB6D_B6DB_6DB6_DB6D, shard[1] the parity of x and 64'h6DB6_DB6D_B6DB_6DB6. Bit i of x enters shard[0] when i mod 3 is not 1, and shard[1] when i mod 3 is not 0, so any two neighbouring ID bits reach the shard independently.
#. v = x[63:2] xor (shard[0] ? C0 : 0) xor (shard[1] ? C1 : 0), with C0 and C1 as now.
#. L = v[61:31], R = v[30:0] xor v[61:31].
#. Four rounds of the specified round function with K_0 to K_2 as now and K_3 = 31'h09CF4F3C.
#. h = {L, R, shard}.

The shard is two XOR trees of 43 and 42 inputs on the port side of the ingress register. The hash unit gains one XOR level for the fold and one round of about four levels, which the synthesis of stage 2 must confirm. With it every set above spreads evenly (chi-square per degree of freedom 0.83 to 1.19, no insert failure, all 16,384 high-field IDs at most 32 in a bucket), and reach lies between 0.476 and 0.525. Over the five sets of ``figures.py`` (uniform, sequential, high-field, even and a 32 by 32 grid) under 20 random seeds, the largest chi-square per degree of freedom of either way is 1.22 for the revised hash and 47.05 for the specified one.

Derived depths
--------------

.. list-table:: depths and thresholds
   :header-rows: 1
   :widths: 22 10 14 54

   * - constant
     - package
     - needed
     - basis
   * - ADMIT_LIMIT
     - 8
     - 8
     - w is at most B - 1 + m - 1 with B + m at most the constant, so 8 gives w at most 6 and a result 11 cycles after its ID. 7 keeps w at 5 and the latency at 10 cycles, but the rate falls to 3.154, or 3.145 on a random pool of 512 IDs.
   * - ISSUE_QUEUE_DEPTH
     - 8
     - 7
     - After an edge the queue holds B - 1 entries, and B is at most 8 with the grant counted. Seven entries were the largest seen.
   * - STORE_DEPTH
     - 48
     - 48
     - 40 results in flight at 4 a cycle, 4 more for the group being admitted, and 4 for new results that hold their entry one cycle longer for the fetch. Hits need 44 for 4.0 (43 gives 3.909), and a burst of new IDs used 44 of 48.
   * - INSERT_QUEUE_DEPTH, INSERT_THRESHOLD
     - 16, 4
     - 15 at 4
     - The largest insert queue under all-miss traffic into one shard is the threshold plus 11, because lookups already admitted, in the issue register and in the read stage still miss before the first granted cycle arrives. 16 with threshold 4 leaves one entry spare. Colliding keys with kick limit 15 gave the same 15.
   * - FETCH_CREDITS
     - 8
     - 6
     - A credit used at edge e can be used again at e + d + 2, where d is the delay from a request to its credit pulse. For a controller that registers the request and returns the pulse four cycles after it (d = 4, round trip 6), six credits give four fetches a cycle. Eight hold the rate up to d = 6.
   * - GRAD_CREDITS
     - 8
     - 4
     - The credit round trip is four cycles. Four credits give one beat a cycle, three give 0.66 of it. Eight leave room for port and dependency stalls in the shard.
   * - GRAD_QUEUE_DEPTH
     - 16
     - 10
     - With the conservative ready rule one shard alone needs 7, and rows rotating over the four shards need 10 for 0.99 rows a cycle. Rows to random shards reach 0.68 rows a cycle at 16.

Every depth of the package closes. The ready outputs fit their 400 ps budget only if ``id_ready`` is a short path from flops. m = min(4, 8 - B, F) can be computed from values that are all known in the cycle before: the next-state occupancy of each issue queue, the shard counts of the group about to be registered, the free count of the result store, and the grant of each shard. ``idle_req`` leaves a flop in the shard and crosses the partition boundary, where it may take 55% of the period, so it cannot feed ``id_ready`` in the same cycle. The spine registers it once more and uses that copy for both the grant and B, and the headroom 8 - B of each shard is registered. ``id_ready`` is then a four-way minimum of registered headrooms compared with the registered free count and decoded to a thermometer code, about five gate levels after clock-to-output. ``grad_ready`` is a flop, so only its clock-to-output and the wire to the port count against the budget.

Murphi models
-------------

``model/run_models.sh`` builds both models with rumur, compiles the generated C with ``gcc -O2 -mcx16``, runs each within five minutes on four threads and fails when a model reports an error or times out. ``make model`` calls it.

``model/messages.m`` holds the spine and one shard cycle by cycle, with every wire registered on its sending side: lookup and result, ``idle_req`` and the granted free cycle, gradient beat and credit with two credits and a two-entry FIFO, window request held until done, and clear start with clear busy. A message that the receiving state does not expect is an error: a result the spine does not expect or one that is missing, a window done without a request, clear busy without a clear or not rising after clear start, a lookup or beat during the walk, a beat with the FIFO full, a credit beyond the limit, and a clear start with a lookup, a beat or an adder stage still busy. Bounded waits stand for deadlock: a window access must be done within 12 cycles outside a clear, and the drain before a clear must end within 16 cycles.

``model/pipeline.m`` holds the admission with LANES = 4 and constant 8, one shard's issue queue with grants, and that shard's pipeline with its tables at the smallest size at which keys collide: one bucket a way, one entry a bucket, five slots, an insert queue of four with threshold 2, a stash of one and a kick limit of 0 or 1 chosen at each clear. Keys are a symmetric set of four. Since the spine never looks at a key, the key of a lookup is chosen when it leaves the issue register. A lookup that has waited in the queue is issued exactly as many cycles later as its position, so the wait is checked at the edge it enters. The model checks that every key has at most one place among table, insert queue, kick register and stash, that a key holds a slot exactly when it has a place, that a slot once returned never changes until an insert failure drops the key, that no lookup waits more than six cycles, that the insert queue never overflows, that an idle-cycle request is served within ten cycles, and that no entry is left after the walk. Results leave in order because every result meets its fixed latency. A clear may be requested in any cycle, including with inserts, kicks and stash entries pending.

.. list-table:: results of make model
   :header-rows: 1

   * - model
     - result
     - states
     - time
   * - messages.m
     - no error found
     - 114,023
     - 2 s
   * - pipeline.m
     - no error found
     - 700,592
     - 35 s

Both models leave out the core reset, the fabric side of the register block, the fetch path and the contents of gradient beats. The message model has one shard and abstract insert work. The pipeline model has one shard, no window accesses, and takes the grant from the shard's ``idle_req`` flop without the spine's second register. It re-reads the buckets at the write of an insert instead of keeping the data read, which is equal because nothing else writes the table between the two.

Counterexamples
---------------

Each counterexample below was found by the models with the rule as first written, and each is to become a directed test of the testbench.

.. list-table:: counterexamples and directed tests
   :header-rows: 1
   :widths: 28 36 36

   * - counterexample
     - cause and fix
     - directed test
   * - A lookup waits seven cycles (pipeline.m and the cycle model, 16 late results in 3,000 cycles).
     - A grant that enters the issue queue at the edge where the spine takes a full group is counted in B only from the next cycle. The grant is counted in B of the cycle in which it is granted.
     - Fill one shard's insert queue to the threshold with new IDs, then offer four IDs of that shard in each of the next three cycles. Every result must leave exactly 11 cycles after its ID.
   * - A window access is done twice (messages.m).
     - ``win_valid`` stays high in the cycle of ``win_done``, and the shard took it as a new access. The shard ignores ``win_valid`` in the cycle in which its own ``win_done`` is high.
     - A WIN_DATA write followed at once by a WIN_DATA read of another word, and a read issued with no other traffic. Each access must give one ``win_done`` and the read must return the written macro word.
   * - The insert queue overflows (messages.m, with the spine not granting).
     - Without idle cycles the inserts never drain. The spine must grant every cycle while ``idle_req`` is high.
     - All-miss IDs of one shard on four lanes for 300 cycles. INSERT_FAIL must stay low and every later lookup of those IDs must hit with its first slot.
   * - A clear starts with a beat in the adder (messages.m, with ``grad_busy`` covering only the FIFO).
     - The credit comes back when a beat leaves the FIFO, before its sum is written. ``grad_busy`` covers the adder pipeline too.
     - CTRL.CLEAR written in the cycle after the last gradient beat of a stream is taken. Every accumulator must read +0 after the clear.
   * - A key has two places after a clear (pipeline.m, with the kick register not discarded).
     - A kick in progress at the clear leaves its entry to be written after the walk. The clear discards the insert queue, kick register and stash before the first walk write.
     - Colliding IDs built with the inverse hash so that the last insert is kicking when CTRL.CLEAR is written. After the clear the same IDs must get new slots 0, 1, 2 in order, and no lookup may hit.
   * - High-field IDs drop keys (cycle model, specified hash).
     - See Hash. The revised hash spreads them.
     - 1,024 IDs that differ only in bits 50 and up, looked up twice. No INSERT_FAILS, and every second lookup hits with its first slot.

Tests
-----

``python3 -m pytest model/test_model.py`` runs in about two seconds and covers the hash round trips, reach and spread, the tag and bucket fields, FP32 addition against NumPy float32 on normal values and against hand-worked cases for rounding, subnormal, infinity and NaN, widening, fetch parity, the admission bound with and without grants, the balance of the uniform pool, the lookup rate on it with and without misses and on a random pool, the latency counted in cycles as the bus is counted, results and fetches against a functional model, overflow after 256 slots, gradient rates and sums, and the fetch credit loop.

Not checked
-----------

The cycle model has no window accesses, no core reset and no clear timing. Its gradient ingress, link and adder timing is a choice of this model and must be matched by the RTL or changed here. The Murphi models were run only at the sizes above.
