Matara-EGE specification
========================

Matara-EGE deduplicates embedding IDs and gathers their gradients for one quarter of an HBM3E stack. It is built in ASAP7 at 1.0 GHz as one top level, ``ege_top``, which holds the spine logic and four placements of one hardened partition, ``ege_shard``. The spine dispatches IDs, returns results in order, forms row fetch requests, dispatches gradients, carries the row-data bus and holds the AHB-Lite register block. Each shard owns a two-way cuckoo table of 256 buckets, 256 slots and the FP32 accumulators of those slots. Every port and register, and the outcome wherever two requests meet on one address or resource, is given in Matara-EGE ports and registers.

Function
--------

In the forward pass the engine takes up to four 64-bit IDs a cycle. Each ID is hashed to one of four shards and to one bucket in each way of that shard. A hit returns the slot the key already holds. A miss takes the next free slot of the shard, returns it flagged as new, places the key in the shard's insert queue and produces one row fetch request to the HBM controller. A miss with all 256 slots given out returns an overflow result and is neither inserted nor fetched.

In the backward pass gradient rows arrive as four beats of four BF16 elements. Each beat is widened to FP32 and added in place into the accumulator word of its slot and beat position.

.. list-table:: throughput
   :header-rows: 1
   :widths: 50 25 25

   * - case
     - target
     - reference model
   * - four lanes in four shards, hits
     - 4.0 lookups/cycle
     - 4.000
   * - uniform IDs, drawn from a pool with the same number of IDs in each shard, hits only
     - at least 3.2 lookups/cycle
     - 3.293
   * - uniform IDs from the same pools, one miss in sixty
     - at least 3.2 lookups/cycle
     - 3.279
   * - gradient rows into one shard, ACC_LANES = 4
     - one row in 4 cycles
     - one in 4.02
   * - gradient rows into one shard, ACC_LANES = 2
     - one row in 8 cycles
     - one in 8.04

The model figures were taken with idle-cycle grants that do not stop admission (see Admission). The model's uniform rates, here and in Admission, are means over four seeds, each of which draws its own pool of 128 IDs in every shard. The misses are fresh random IDs. The testbench workload run measures the rate of the RTL over 10,000 cycles on one such pool.

Lookup pipeline
---------------

An ID taken in cycle t has its result on the same lane of ``res_*`` in cycle t + 11. Cycles are counted as for the row-data bus, whose ``bus_in`` of cycle t is on ``bus_out`` in cycle t + 3. The edge at the end of cycle t takes the ID (E0 in the table below), and the edge at the end of cycle t + 10 loads the ``res_*`` register (E10). The latency does not depend on traffic, so the results of one transfer leave together and return is in order without reordering logic. A lookup may wait d = 0 to 6 cycles in its shard's issue queue, and the rest of the pipeline is fixed.

.. list-table:: lookup pipeline
   :header-rows: 1
   :widths: 18 82

   * - edge
     - step
   * - before E0
     - ``id_ready`` is formed from registered headroom and the registered free count of the result store. The shard of each lane is computed from the port.
   * - E0
     - The ingress register takes the offered lanes with their shard bits.
   * - E0 to E1
     - The hash unit of each lane finishes h. A result store entry is allocated.
   * - E1
     - The ID is written into the store. The lookup enters its shard's issue queue, or the issue register when the queue is empty.
   * - I = E1 + d
     - The issue register drives ``lk_valid`` and ``lk_hash``, which pass one multiplexer to the macro pins.
   * - I + 1
     - Both table macros take the bucket address and the shard's tag flops take the key.
   * - I + 2
     - Tag compare, way select and the search of the pending entries finish in the macro read cycle. The shard's result flop and slot counter update.
   * - I + 3 = E4 + d
     - The result store takes the result from ``rs_*``.
   * - E9 to E10
     - The store is read for the output lanes.
   * - E10
     - The ``res_*`` output register takes the results.

With d = 6 the result reaches the store at E10, so the output register takes it directly from the shard link at that edge.

The requirements allow at most 10 cycles, so the latency misses them by one cycle. It is set by the longest wait, and a bound of 5 costs the uniform rate (see Admission). No stage can be removed instead within the 1.0 ns period, as worked through in Design review, C1.

The pending search in the read cycle covers 22 registers: the 16 insert queue entries, the entry being written, the displaced resident in the kick register and the four stash entries. It starts from flops and is ORed with the four 54-bit tag compares. The lookup issued one cycle earlier has already written its key into the tail entry of the insert queue, and that entry joins the search once the earlier result is known to be new. Two lookups of one key in consecutive cycles therefore return one slot.

Lanes inside the offered range with ``id_valid`` low are bubbles. They take no store entry and no issue slot, and ``res_data`` is 0 on every lane without a result.

Admission
^^^^^^^^^

The spine offers m lanes a cycle, with m = min(4, 8 - B, F).

* B is the largest, over the four shards, of the issue queue occupancy at the start of the cycle plus the lanes of that shard in the group held in the ingress register. Granted idle cycles sit in the issue queue and count in its occupancy.
* F is 48 minus the store entries in use minus the lanes held in the ingress register. Entries freed at the same edge are not counted.

A lookup waits at most B - 1 + m - 1 cycles, so the constant 8 bounds the wait at 6, which sets the latency at 11 cycles. The constant 7 would bound the wait at 5 and the latency at 10 cycles, but the uniform rate then falls to 3.154 in the model and 3.151 in the testbench on a pool of 128 IDs a shard, below the 3.2 required.

A shard raises ``idle_req`` when it needs cycles without a lookup. The spine registers each ``idle_req`` once more. While any of these copies is high, the spine grants each requesting shard one idle cycle per cycle and offers no lanes at all. The grant enters the issue queue behind the lookups already there. The group held in the ingress register was offered a cycle earlier and reaches the issue queue at the same edge as a grant made in that cycle, so at any edge the held group's lanes are written first and the bubble after them. With that order no lookup waits longer than 6 cycles.

The admission does not read the lane registers that feed the hash. The ingress keeps a 16-flop copy of the lanes taken, decoded by shard, for the admission alone, so that the admission and the ready outputs are placed next to the ID pins at the north end of the trunk, while the lane registers follow the hash and the issue queues to its middle. The room bits of the issue queues and of the result store, which come from the middle of the trunk, enter the ready logic only at its last gates.

Admission stops during grants to bound the insert queue. Once ``idle_req`` has risen, at most 8 more lookups reach that shard, so with the threshold of 4 and two lookups in the shard pipeline the insert queue peaks at 15 of its 16 entries under all-miss traffic. Grants that leave admission running, or a single outstanding grant, let the queue overflow under the same traffic.

The extra register on ``idle_req`` keeps the partition boundary out of the ``id_ready`` path. ``idle_req`` leaves a shard flop and may use 55% of the period to reach the spine, which leaves too little for the admission logic and the port in the same cycle.

Hash
^^^^

The hash is defined bit for bit in Matara-EGE ports and registers, section Hash. It is h = H(ID xor seed), where H is a bijection on 64 bits. The low two bits of h are the shard, computed as two parities of masked ID bits. The other 62 bits are a keyed Feistel network of four rounds over the remaining ID bits, whitened by the shard.

The shard is computed on the port side of the ingress register, because the admission counts each shard's lanes in the held group and must know them at E0. The two parities are XOR trees of 43 and 42 inputs. Parity is linear, so each shard bit is the parity of the masked ID bits xor the same parity of the seed, and the seed's part is taken from its register apart from the lanes. Only the ID's tree then lies between the pins and the lane registers. The Feistel part follows in the next cycle.

H is invertible, so two IDs with the same shard, bucket and tag are the same ID. A table entry therefore stores only the 54 bits that the bucket does not give, and a match on the tag is a match on the key. The tag of each way holds the other way's bucket in its low byte, so a kick moves an entry without the ID.

Every ID bit must reach every bucket bit (reach), and IDs that differ in few bits must spread over shards and buckets (spread). The reference model measures both. Reach lies between 0.476 and 0.525 for each pair of ID bit and bucket bit. For uniform, sequential, even and high-field IDs (IDs that differ only in bits 50 and up) the chi-square per degree of freedom of way 0 lies between 0.83 and 1.19, and 1,024 such IDs cause no insert failure.

The hash has been replaced twice. In the first plan the shard and both buckets came from the half of the Feistel output that is final after one round, and 14 ID bits never reached a bucket. The second hash took the shard from suffix parities, in which bit 0 xor bit 1 of the shard equals ID bit 0. Even IDs then fell into two shards, and high-field IDs kept one bit of information in the low 50 bits, which three rounds with one AND each did not spread. 16,384 such IDs put 160 keys into one way-0 bucket against 32 expected, and 1,024 of them dropped 59 keys. The present hash takes the shard from two interleaved masks, so that each pair of neighbouring ID bits reaches the shard independently, folds the left half into the right before the rounds and adds a fourth round.

Result store and fetch requests
-------------------------------

The spine keeps every admitted lookup in a result store of 48 entries, which holds ID xor seed, the shard and the fetch parity. The store gives the in-order results and also serves as the fetch queue, so the engine holds no second copy of an ID.

Entries are freed in order. A fetch pointer walks the store behind the result pointer and passes an entry once its result has left and, for a new slot, its fetch request has been chosen. The fetch pointer passes at most four store entries a cycle, hits and overflows included. An entry is freed when the fetch pointer passes it, so a hit behind a new slot that waits for a credit keeps its entry until that fetch leaves. At full rate with hits 40 entries are in flight and 4 more are held by the ingress register, 44 in all.

Up to four requests are chosen a cycle at the north end of the trunk, oldest first, the oldest on the lowest lane that holds a credit. The credit count used for the choice is the spine's own, which sees a returned pulse three cycles after the port. A chosen request passes the north, centre and south registers of the trunk and leaves on ``fetch_*`` three cycles after its result when nothing older waits.

.. list-table:: fetch path
   :header-rows: 1
   :widths: 18 82

   * - edge
     - step
   * - E10 to E11
     - Requests are chosen and assigned to lanes. FETCHES counts them here.
   * - E11
     - North register
   * - E12
     - Centre register
   * - E13
     - South output register drives ``fetch_valid`` and ``fetch_data``.

A credit pulse reaches the lane's count through three registers, south to north. If the controller pulses in the cycle after it samples a request, a credit is used again 8 cycles after it was spent, so FETCH_CREDITS = 8 sustains one request per lane and cycle.

Inserts, kicks and the stash
----------------------------

Lookups always own the table macro ports. Inserts, kick steps, the clear walk and window accesses to the tables use only cycles in which no lookup is issued to the shard.

An insert reads both buckets of the key at the head of the insert queue in a free cycle. In the next cycle it chooses the first free entry in the order way 0 entry 0, way 0 entry 1, way 1 entry 0, way 1 entry 1. The write follows in a later free cycle. An insert without a kick takes 3 cycles, 2 of them free.

With all four entries valid, the new key is written over entry 0 of its way-0 bucket, and the resident so displaced goes to the kick register. A kick step writes the current entry and reads the displaced entry's bucket in its other way in one free cycle, because the two accesses use different macros. A kick step takes 2 cycles, 1 of them free.

.. list-table:: kick victim
   :header-rows: 1

   * - displacement
     - way written
     - entry displaced
   * - first (the new key)
     - way 0
     - entry 0
   * - later (the entry in the kick register)
     - the other way of that entry, so ways alternate
     - entry 0

After KICK_LIMIT kick steps the entry still held goes to the stash (four entries per shard). With KICK_LIMIT = 0 the new key is written and the displaced resident goes straight to the stash. With the stash full the entry is dropped, INSERT_FAIL is set and INSERT_FAILS counts it. ``ev_kick`` pulses once per kick step.

The shard raises ``idle_req`` from a flop while its insert queue holds 4 entries or more, while a kick is in progress, or while a window access to a table macro waits.

Gradient path
-------------

A transfer on ``grad_*`` carries up to four beats, lane k carrying beat k of some row. Beats with good parity go to the spine queue of their shard, one queue per shard of GRAD_QUEUE_DEPTH = 12 beats, first in first out and in lane order within a transfer. A beat with bad parity is dropped and counted.

``grad_ready`` is a flop. It is loaded high when, for every shard, the queue level after the edge, plus 4 if ``grad_ready`` is high in the present cycle, plus 4 more, fits in GRAD_QUEUE_DEPTH. The level counts only beats that passed parity. The flop is held low by ``core_hold``, and the synchronized core reset forces the port low without waiting for an edge.

Each queue drives its shard's link at one beat a cycle against GRAD_CREDITS = 8 credits. The shard takes a beat into its input FIFO and pulses ``gr_credit`` one cycle after the beat leaves the FIFO. ``grad_busy`` is high while a beat is in the FIFO, in the adder pipeline, or arriving in the present cycle. It must cover the adder pipeline because the credit returns before the sum is written, and a clear that started on the credit alone would meet the last beat in the adder.

Accumulator macro k holds beat k of every slot. A beat reads its macro word, adds ACC_LANES elements a pass and writes the word back. The shard issues beats in arrival order, which is stronger than the order required at the ports.

.. list-table:: accumulate pipeline, ACC_LANES = 4
   :header-rows: 1
   :widths: 18 82

   * - cycle
     - step
   * - t
     - issue and macro read
   * - t + 1
     - operand register takes the read data, or the sum being written when the same word was issued at t - 4
   * - t + 2 to t + 4
     - align, add, normalize and round
   * - t + 5
     - macro write

A beat for the same word issued 1 to 3 cycles after an earlier one waits. A read that would meet a write of the same macro waits one cycle. With ACC_LANES = 2 a beat takes two passes, the write is at t + 6 and the forwarding distance is 5. Beats for other words follow at one a cycle.

FP32 addition, widening, subnormal, infinity and NaN handling are given in Matara-EGE ports and registers, section Gradients. A result below 2^-126 in magnitude is flushed to zero with the sign of the result. Such a sum is always exact, so the flush needs no rounding of its own.

Memories
--------

Each shard holds six ``fakeram_256x128`` macros behind the ``sram_256x128`` wrapper, 24 in the engine. The table and accumulator word layouts are given in Matara-EGE ports and registers, section Table entries.

.. list-table:: macros of one shard
   :header-rows: 1

   * - window code
     - macro
     - content
   * - 0
     - way 0
     - 256 buckets of two entries
   * - 1
     - way 1
     - 256 buckets of two entries
   * - 2 to 5
     - accumulator 0 to 3
     - beat 0 to 3 of each of the 256 slots, four FP32 values a word

Window codes 6 and 7 complete at once with read data 0 and no effect.

The shard registers ``win_valid`` and ignores it for the two cycles after its own ``win_done``, because the spine lowers ``win_valid`` only at the edge after ``win_done`` and the access would otherwise be done twice. A table window write is a read followed by a write in the next free cycle. An accumulator window access waits until no beat for that macro is in the pipeline and holds beats for that macro while it runs. A window access waiting at a clear is restarted after the clear. One window access is in flight at a time.

Clear
-----

A clear follows the sequence in Matara-EGE ports and registers, section Clear. ``ege_control`` raises ``core_hold``, which holds ``id_ready`` and ``grad_ready`` low, and sends ``clear_start`` once the spine is idle and no shard is gradient busy for two cycles in a row. ``spine_idle`` covers the ingress register, the store, the three fetch stages, the gradient port, queues and links and the gradient credits, and is 0 in the first cycle after reset. No window access is accepted while ``core_hold`` is high, and ``clear_start`` also waits until no window access is in flight.

At ``clear_start`` the shards discard the insert queue, the kick register and the stash and cancel any insert write in progress. The walk then writes zeros to the 256 addresses of all six macros. ``clear_busy`` is high from the cycle after ``clear_start`` until the walk ends, and also while the core reset is asserted. The sticky flags are cleared at the ``clear_start`` edge.

Register block
--------------

``ege_control`` holds the AHB-Lite slave, the registers, the counters, the clear sequence and the crossings. ``hreadyout`` and ``hresp`` are flops, and ``hrdata`` is a short AND-OR of registered selects.

.. list-table:: register accesses beyond the crossing table
   :header-rows: 1
   :widths: 40 60

   * - access
     - outcome
   * - CTRL write
     - one wait state, CLEAR included, because ``hwdata`` arrives 1,000 ps into the cycle and the ``hreadyout`` flop cannot depend on it
   * - CTRL write while CORE_RESET is 1
     - ERROR if CLEAR or SNAPSHOT is set, OKAY for a write of 0
   * - CLEAR while CLEAR_BUSY is 1
     - OKAY, ignored
   * - CLEAR and SNAPSHOT in one write
     - the clear request leaves in the same cycle as the snapshot request or earlier
   * - counter read
     - zero-wait OKAY with the last snapshot, also while CORE_RESET is 1, because the core reset does not clear the snapshot registers
   * - counter read while SNAPSHOT_BUSY is 1
     - waits until the snapshot ends (only after a fabric reset cut a SNAPSHOT write short)
   * - STATUS during a core reset
     - CLEAR_BUSY 1, SNAPSHOT_BUSY 0, WINDOW_BUSY 0, CORE_RESET 1

CLEAR_BUSY is high while a clear request is outstanding, while CORE_RESET is 1 or while ``core_hold`` is seen, so it reads 1 during a core reset. Each count is registered at its source and again as the counter's increment, so it reaches the counter at most three core cycles after its event: three for an ID or a gradient beat taken at its port, whose count comes from the port register. The carry between the two 16-bit halves of a counter is registered too.

Clocks and modes
----------------

.. list-table:: clocks
   :header-rows: 1

   * - clock
     - pin
     - mode func
     - mode shift
     - setup uncertainty
     - hold uncertainty
   * - ``core_clk``
     - south edge, at the trunk
     - 1.000 ns
     - 10 ns
     - 30 ps
     - 8 ps
   * - ``hclk``
     - east edge, in the channel between the east partitions
     - 2.000 ns
     - 10 ns
     - 60 ps
     - 8 ps

``hclk`` is asynchronous to ``core_clk``. Either clock may run slower than rated, at any ratio. Mode func has ``scan_en`` = 0 and ``test_mode`` = 0, and mode shift has both at 1 with both clocks at 100 MHz. Ports are sampled and launched on the rising edge.

Each partition's clock pin is at the middle of its spine-facing edge, so the four placements see equal top-level wire. In the partition the tree is built by the flow's tree builder on M4 and above. It would give macros a tree of their own and balance it against the registers with delay buffers, which put the partition's memories 157 ps ahead of its registers once extracted. The memories are therefore left off the tree while it is built and are then hung on its ungated part where it runs 35 ps ahead of the registers' mean arrival, which keeps their 50 ps hold without buffers. A memory far from that part of the tree gets a clock buffer of its own beside its pins. In the partition the registers' clock arrives 276 ps after the edge on average at the slow corner, within 67 ps of skew, the clock-gated groups first (run shard_signoff_4, with the driving cell at the clock port). The partition's views are written without that driving cell, and there the mean was 235.3 ps. With the partition's clock gates copied to the leaves as the top's are, the mean is 151.9 ps and the clock-pin slew at the typical corner 27.8 ps (run shard_signoff_5).

The top's tree is a spine. ``core_clk`` enters at the south edge over the trunk; its net runs up the middle of the trunk in stages of at most 75 um to the die centre. There one branch is an H: a buffer on the row of the south partitions' clock pins and one on the row of the north ones, each driving the two pins beside it. The other branch feeds a binary tree down the middle of the trunk to eight taps, one for each equal band of the trunk's height, and the tree builder builds a tree under each tap alone. A chain of delay buffers ahead of the spine's tree brings the spine's registers to the partitions' pin arrival plus the partitions' own insertion delay, which the partition's routed views carry and its abstract stage measures (the mean clock arrival of its registers at the slow corner). Every clock gate of the spine is copied to the leaves: its registers are split into groups of at most 16 within 24 um, and each group gets a copy of the gate (ICGx4) at its centre, which the tree reaches as it reaches a register. Placement blockages are lifted while the tree builder runs, since it takes them as one box around the trunk. ``hclk`` has a tree of its own among the spine's registers of that domain. How each step was found is in run record top_cts_3.

Wide registers are clock gated: the ingress register, issue queues, result store, fetch lanes, gradient queues and counters of the spine, the input FIFO, insert queue and accumulate pipeline of the shard, and the register block. Each gate is a ``clock_gate`` wrapper around ``ICGx1_ASAP7_75t_R``; at the top the flow copies each gate to its register groups in ICGx4 cells with the same three inputs. Its SE input is ``scan_en`` or ``test_mode``, so every gate is open in test.

Resets
------

``core_rst_n`` is asserted asynchronously and released through ``reset_sync``, two flops with an asynchronous clear. The synchronized reset is used as a synchronous reset by the core flops, because the ASAP7 scan flops have no asynchronous reset. It also forces ``id_ready`` and ``grad_ready`` low through logic, so that the ready outputs fall without waiting for a clock edge. In ``test_mode`` the pin drives the reset directly, so that scan controls it.

``hresetn`` is used directly as a synchronous reset of the fabric domain. AHB-Lite releases it synchronously to ``hclk``, so a transfer in the first cycle after the release is taken. It is timed as an AHB-Lite input.

The outcome of a reset of each domain alone is given in Matara-EGE ports and registers, section Resets. The following rules of the design produce it.

* The table and accumulator macros keep their contents through a reset, so the release of the core reset starts the same walk as a clear, with seed 0 and kick limit 8. ``clear_start`` is sent after the two-cycle drain check like a requested clear, and the shard's own walk and that clear both end before ``core_hold`` falls.
* A clear requested before a core reset is dropped, and the reset's own clear replaces it. CLEAR_BUSY reads 1 during a core reset.
* The fabric sees the core reset through ``sync_2ff`` from the pin. It waits one flop more for an acknowledge than for that indication, so an acknowledge forced to 0 by a core reset cannot complete a waiting access with OKAY.
* The request toggles are reset only by the synchronized core reset, and the transfer registers that carry held data are not reset by ``hresetn``. A request made before a fabric reset therefore completes with its own data, and the toggles realign once its acknowledge has returned.
* The row-data bus stations have no reset and keep flowing through both resets.

Realignment of the toggles needs ``core_rst_n`` asserted for at least 16 ``core_clk`` cycles and 8 ``hclk`` cycles. ``hresetn`` must be asserted for at least 2 ``hclk`` cycles.

The core must accept its first transfers a fixed number of ``core_clk`` edges after the release of ``core_rst_n``, because integration counts on it. Edges are counted from the first rising edge after the release, edge 1, for a release that meets the recovery time of ``reset_sync`` before that edge. The count follows from the stages below and holds in mode func whatever the ports and the fabric domain do meanwhile.

.. list-table:: first cycles after the release of ``core_rst_n``
   :header-rows: 1
   :widths: 12 88

   * - edge
     - event
   * - 1
     - the first flop of ``reset_sync`` loads 1
   * - 2
     - the second flop loads 1, and the synchronized reset is released
   * - 3
     - the core flops leave their reset, and ``spine_idle`` rises
   * - 4
     - the clear sequence has seen the spine drained for two cycles
   * - 5
     - ``clear_start`` is sent with seed 0 and kick limit 8
   * - 6
     - the shards restart their walk at address 0
   * - 262
     - the walk ends after its 256th address, and ``clear_busy`` falls
   * - 263
     - ``core_hold`` falls, and ``id_ready`` (all four lanes) and ``grad_ready`` rise
   * - 264
     - the first ID and gradient transfers are taken

A release within the recovery time of edge 1 can move every event one edge later, never earlier. In ``test_mode`` the pin drives the reset directly and the count does not apply. The fabric domain has no such delay: a transfer in the first ``hclk`` cycle after the release of ``hresetn`` is taken.

Clock-domain crossings
----------------------

Three request and acknowledge handshakes cross between ``hclk`` and ``core_clk``: clear, snapshot and window (window read and write share one). A request is a toggle. Its data is held in transfer registers that stay fixed from the request until the acknowledge, so only the toggle passes a synchronizer. Levels pass ``sync_2ff``.

.. list-table:: crossings
   :header-rows: 1
   :widths: 34 14 52

   * - signal
     - direction
     - method
   * - clear, snapshot and window request toggles
     - fabric to core
     - ``sync_2ff``
   * - clear, snapshot and window acknowledge toggles
     - core to fabric
     - ``sync_2ff`` and one more flop
   * - seed and kick limit
     - fabric to core
     - held data, qualified by the clear request, fixed until the acknowledge at the end of the walk
   * - window address, write flag and write data
     - fabric to core
     - held data, qualified by the window request
   * - counter snapshot, 320 bits
     - core to fabric
     - held data, qualified by no snapshot outstanding
   * - window read data
     - core to fabric
     - held data, qualified by the window acknowledge
   * - ``core_hold``, INSERT_FAIL, PARITY_ERROR
     - core to fabric
     - levels through ``sync_2ff``
   * - ``core_rst_n`` pin
     - to fabric
     - level through ``sync_2ff``

The window signals to the shards come from core-domain copies of the transfer registers, taken when the core accepts the request. The timing constraints bound each crossing path by one core cycle and remove its hold check.

Scan
----

All flops outside the reset synchronizer have synchronous resets or none. After synthesis each plain flop is replaced by the ``SDFHx*`` scan flop of the same drive, and the chains are stitched after placement by location, along a serpentine through columns, so that each chain stays in one region of its block.

At the top the spine's five chains are cut again once the clock tree is built, because flops that follow each other on a chain but hang on different leaves of the tree see tens of ps of skew on their shift path, and hold repair then pads nearly every scan input. The flops of one leaf driver (a tree buffer or a copy of a clock gate) follow each other, in nearest-neighbour order. The leaf groups follow the serpentine of the placement, through columns 20 um wide and bands 10 um high, with the later-clocked groups first within a band, so that a step between groups tends to go from a later clock to an earlier one. Each domain's chains keep equal lengths, their ports and their port buffers. On release_5's tree this left 1,108 of the spine's 14,816 scan inputs inside the tree stage's 15 ps hold margin, against 8,556 in the placement's order (run record top_chains_1). The partition keeps its placement order, and the top's chains through the partitions are not touched. Tools that need the order of a chain trace it from the netlist.

.. list-table:: scan chains
   :header-rows: 1

   * - chains
     - domain
     - location
   * - 0 to 3
     - ``core_clk``
     - spine trunk
   * - 4
     - ``hclk``
     - spine register block
   * - 5 + 4s to 8 + 4s
     - ``core_clk``
     - ``u_shard<s>``, four per shard

No chain mixes domains. The first stage of a synchronizer is followed on its chain by its own second stage, so that the first stage drives no other flop. The ``SDFHx*`` flops have only a QN output, so each chain inverts at every stage.

Power and IR drop
-----------------

Each partition has rails on M1, straps on M2, M5 and M6, and supply pins on M6. Its M5 pairs stand every 5.4 um, and an extra pair stands 0.3 um inside every row end beside a memory that the regular pairs leave more than 2.7 um away, because the rails there are fed from one side only (run record shard_ir_1). The top has rails on M1 and M2 in the trunk, M7 straps over the whole die that meet the partitions' M6 pins (0.544 um wide, a pair every 10.24 um, joined to the M2 rails by stacked vias; a pair stands 1.2 um inside each edge of the trunk's rows, since the rails' ends at the trunk's edges, fed from one side by a stack 6 um away, carried the worst drop of every band in run record top_route_3; pairs every 5.4 um, tried for it, left the detailed route of run record release_1 unconverged), and M8 and M9 straps, 1.6 um wide at a pitch of 5 um for each pair, fed from the bumps (a pitch of 10 um left 2.13% of drop on VDD in release_3, 5 um 1.43% on the same routed top, run record top_ir_1). VDD and VSS are the only supplies.

The top's drop is analysed with its supply fed from a bump array at a 40 um pitch over the die, VDD and VSS alternating like a chessboard, each bump a 16 um pad that feeds the M9 straps of its rail beneath it. The chip must feed the top at least that densely. The feed points for sign-off are written by ``make power-sources`` from the top's floorplan.

The static IR drop limit of 3% per rail is shared between the levels, because their drops add: 2.0% for the top and 1.0% inside a partition. The partition's grid is small and dense, so it takes the smaller share. Each 256x128 macro is taken at 5 mW at full activity, which is an estimate. The top's drop analysis loads each ``ege_shard`` instance with the power of the partition's own workload run, its six macros at 5 mW each plus its cells, drawn through its M6 supply pins, since a timing abstract carries no power; the sign-off configuration of the top takes that power by default for a hardened block. The project's own check of the summed drop of the two levels reads both figures and fails when the partition load is missing from the top's analysis. Neither the top's drop analysis nor that check has run yet, because the layout has not reached a routed grid.

Timing budgets between the levels
---------------------------------

Each signal between spine and partition starts at a flop. The shard inputs end at flops near their pins, except the lookup link, whose hash and valid pass a multiplexer to the macro address pins and the tag flops. The shard outputs leave flops. The budgets are written for the worst of the four placements, and the registers on port paths are clocked within 30 ps of the mean clock arrival.

.. list-table:: partition budgets, mode func
   :header-rows: 1
   :widths: 32 16 52

   * - ports
     - external delay
     - reason
   * - ``lk_valid``, ``lk_hash``
     - 350 ps input
     - The shard needs the larger share for the address multiplexer and the macro setup.
   * - other link inputs
     - 550 ps input
     - The spine needs the larger share for the wire from the trunk, and the shard registers at the pin.
   * - ``rs_*``
     - 600 ps output
     - The results feed the spine's store and, at the longest wait, its output register through a multiplexer.
   * - other link outputs
     - 450 ps output
     - The spine registers them near the trunk edge after the wire.

The external delays are measured from the mean clock arrival, with 30 ps uncertainty and 5% OCV on both sides. The budgets are rederived from placed wire lengths if the first placement shows a side short. Flat timing of the assembled top with the extracted parasitics of both levels, in both modes and for all four placements, is the acceptance check.

Ready outputs
^^^^^^^^^^^^^

The requirements give no figure for ``id_ready`` and ``grad_ready``. They take 400 ps of external delay, as the slot results do, which leaves 600 ps inside.

.. list-table:: ``id_ready`` path
   :header-rows: 1
   :widths: 60 40

   * - item
     - ps
   * - period
     - 1,000
   * - external delay
     - 400
   * - setup uncertainty
     - 30
   * - left for the path
     - 570
   * - clock to output of the headroom flops
     - about 90
   * - four-lane count, minimum and thermometer decode, wire to the port
     - about 200
   * - path with 5% OCV
     - about 305

The path fits only because every term is registered: the per-shard headroom, the free count of the store, the copy of ``idle_req`` and the shard bits of the held group. With the shard bits and the headroom computed in the same cycle the path was about 550 ps of logic and clock to output, which does not fit. ``grad_ready`` is a flop, so only its clock to output and the wire count.

Derived depths
--------------

The depths are derived in Reference model, section Derived depths.

.. list-table:: depths and thresholds
   :header-rows: 1
   :widths: 26 10 64

   * - constant
     - value
     - basis
   * - LOOKUP_LATENCY
     - 10
     - edges from E0 to E10, four base stages and 6 cycles of queueing, so the result is on ``res_*`` 11 cycles after its ID
   * - ADMIT_LIMIT
     - 8
     - wait at most 6 cycles
   * - ISSUE_QUEUE_DEPTH
     - 8
     - at most B - 1 entries after an edge, 7 seen
   * - STORE_DEPTH
     - 48
     - 40 in flight, 4 admitted and 4 waiting for their fetch. Four-shard hits need 44 for 4.0 lookups/cycle (43 gives 3.909).
   * - INSERT_QUEUE_DEPTH
     - 16
     - threshold plus 11 under all-miss traffic into one shard
   * - INSERT_THRESHOLD
     - 4
     - leaves 11 entries for the lookups that still miss before the first granted cycle
   * - STASH_DEPTH
     - 4
     - no insert failure in the spread sets of 1,024 IDs at kick limit 8
   * - FETCH_CREDITS
     - 8
     - credit round trip of 8 cycles with the fastest controller
   * - GRAD_CREDITS
     - 8
     - round trip of 4 cycles needs 4, the rest covers port and dependency stalls in the shard
   * - GRAD_QUEUE_DEPTH
     - 12
     - 7 for one shard alone; rows rotating over the four shards need 12 under the registered ready rule, which counts four beats for every offered transfer whatever shard they go to (10 gave 0.500 rows a cycle and 11 gave 0.665, 12 gives 0.997); the queue keeps four banks, so its depth is a multiple of 4

Floorplan
---------

The die is 1.6:1 tall. The four partitions fill its quadrants, with ``u_shard0`` south-west (R0), ``u_shard1`` north-west (MX), ``u_shard2`` south-east (MY) and ``u_shard3`` north-east (R180), so that the pins of each partition face the trunk and lie at the end of its edge nearest the die centre. The spine logic occupies the central trunk. A north and a south channel run across the die above and below the partitions, and an east and a west channel run between the upper and lower partitions. All four channels are plain.

The sizes are derived by ``scripts/derive_floorplan.py`` from the placed cell and tap area of one partition and of the spine. The partition core, 1 um inside its outline on each side, holds the six macros and the partition cells at 53%. The trunk holds the spine cells at 58% over its rows, which run from the south channel to the north channel. The channels are 20 um north, 12 um south and 10 um between the partitions. The partition height is then chosen so that the die is 1.6:1, and the sizes are rounded outward to whole rows and sites. In the layout 40 nm of the middle channel move to the north channel (9.96 um and 20.04 um), because only then do the M4 pins of the mirrored partitions fall on the top's M4 tracks, as those of the others do; the top's detailed router found no access to an M4 pin off its tracks.

.. list-table:: floorplan as built
   :header-rows: 1

   * - region
     - size
     - utilization
   * - partition
     - 115.182 x 198.720 um
     - 53.0% of its core with the six macros
   * - trunk
     - 44.280 x 407.44 um
     - 57.9%
   * - channels
     - 20 um north, 12 um south, 10 um east and west (20.04 um and 9.96 um as built)
     - plain
   * - die
     - 274.644 x 439.440 um
     - 1.600:1

The first outline was sized from estimates made at the synthesis of both levels, 3,358 um2 of partition cells and 10,500 um2 of spine cells, and the built one comes from the frozen design's areas (section RTL freeze and die outline). The trunk is more than twice the 19 um first planned, because the spine's logic is more than twice its estimate. The first synthesis of the spine datapath gave 41,474 cells and 14,695 flops against 17,000 cells and about 9,000 flops estimated, and ``ege_control`` adds 2,923 cells. The gradient queues alone were 14,808 cells at 16 beats deep, which is why GRAD_QUEUE_DEPTH was reduced to 12, the least depth that keeps rows rotating over the four shards at full rate under the registered ready rule. The partition came out near its estimate, 23,723 cells at ACC_LANES = 4 in synthesis and 23,057 after placement, so ACC_LANES stays at 4, the value within 2 to 4 that comes nearest the planned 25,000 (2 gives about 14,800 in the same count). The synthesis of ``ege_top`` with the revised hash and 12-deep gradient queues gives 54,897 cells of its own and 14,796 flops, and this replaces the spine's planned size of 17,000. The first partition outline was sized from its own estimate of 3,358 um2 of cells and taps, and its first placement measured 3,343 um2 and a utilization of 0.530. The first trunk was sized from 10,500 um2, the spine's synthesized 8,359 um2 with the scan flops' extra area and an allowance for repair.

RTL freeze and die outline
^^^^^^^^^^^^^^^^^^^^^^^^^^

The RTL is frozen at commit ac1c89c. Later RTL changes need a reason from a report, a review or a failing test. One has been made since, at commit 6a86688: the ingress takes the seed's share of the shard bits from the seed register (section Hash), because the id ports' paths through the hash missed setup by 152 ps in run record top_route_2. The function is unchanged. The placed areas of the frozen design, with a buffer at every port, are 3,368 um2 of cells and taps in one partition and 10,439 um2 in the trunk. The derivation of the outline from them, with the partition core at 53% including its six macros, the trunk at 58% over its rows, the channels of 20 um north, 12 um south and 10 um between the partitions, and a die of 1.6:1, gives the following (``scripts/derive_floorplan.py 3368 10439``).

.. list-table:: outline from the frozen design's areas
   :header-rows: 1

   * - item
     - derived
     - built
   * - partition
     - 115.182 x 198.720 um
     - 115.182 x 198.720 um
   * - trunk width
     - 44.226 um
     - 44.280 um
   * - die
     - 274.590 x 439.440 um
     - 274.644 x 439.440 um
   * - die area
     - 120,666 um2
     - 120,690 um2
   * - utilization, partition and trunk
     - 53.0%, 57.9%
     - 53.0%, 57.9%

The first layouts, up to release_5, used an outline derived before the freeze from estimated areas, with the partition 115.074 um wide and the trunk 44.496 um. On it the placed partition of release_5 came to 53.09%, a miss at the target check's reading to 0.1 point. The partition is therefore built at its derived width. The die keeps the 274.644 x 439.440 um of the earlier outline, which the limits take as the goal on ``die_area_um2``, so the trunk takes the 44.280 um that the partitions leave (``scripts/derive_floorplan.py 3368 10439 --die-width 274.644``), two sites more than derived.

The target check judges both utilization targets on the frozen design: the cells and taps of the floorplan database with their floorplan masters, plus the buffers that ``buffer_ports`` adds at the ports in the database that placement writes right after it (``3_place_freeze.odb``), on that database's outline and partition placement. The buffers and sizes that timing-driven global placement keeps from its own repair are left out, and the figures of ``3_place_freeze.odb``, of placement after its repair and of the final layout are listed beside it, unjudged.

.. list-table:: utilization of the built outline (run targets_check_2)
   :header-rows: 1

   * - database
     - partition
     - trunk
   * - frozen design, judged
     - 3,354 um2, 52.98%
     - 9,715 um2, 53.88%
   * - ``3_place_freeze.odb``
     - 3,370 um2, 53.05%
     - 10,646 um2, 59.05%
   * - ``3_place.odb``
     - 3,375 um2, 53.07%
     - 10,710 um2, 59.40%

The partition core is 113.130 x 196.560 um (22,237 um2), because its rows start at whole sites and rows, 1.026 um and 1.080 um inside the outline, where the derivation takes it as exactly 1 um inside (22,265 um2). The partition therefore meets its target at the check's reading to 0.1 point with 0.07 point to spare.

In the trunk the dispatch, the hash units, the result store and the register clusters lie at the north end, the fetch output registers at the south end, and the register block and the crossings at the centre beside the east channel. The ingress registers that take the shard bits (``lane_onehot``, ``lane_valid`` and each lane's shard and parity) are held below their lane's id pins through global placement, so that the XOR trees of the shard bits stay within the 500 ps input budget. Placed freely they followed the issue queues to the middle of the trunk, 200 um from the pins. The three bus stations lie at the south channel, the die centre and the north channel.

Inside a partition the two table macros sit nearest the link pins, because the compare has about seven gates after the macro's 218 ps access. The four accumulator macros stand around the adder lanes. Partitions route on M1 to M6 with supply pins on M6. The top routes signals on M2 to M7 and power on M8 and M9, and its M7 runs over the partitions, which own nothing above M6.

The link strip, 24 um wide between the table macros and each partition's pin edge, is shared on M6. The partition draws only its M6 supply straps and its pins there and routes its own signals on M6 elsewhere, except for the short stubs where each pin's via from M5 lands, at the pin's inner end. Its abstract blocks M6 west of the strip, at the straps and at those stubs; the top's placement holds the placed abstract, so the top's detailed route adds the routed abstract's stubs to it (the first routed top had 50 M6 markers beside them). The top routes M6 in the strip, so that a vertical signal of the trunk can step out over the partition and continue on M7 there. Without the strip the trunk's vertical tracks do not suffice (see the track budget below). The strip ends short of the table macros, because their obstructions take M1 to M4, and a wider strip would leave the partition no horizontal layer above them. The partition's M6 straps end at its core edge, 1 um inside the outline, so that the M6 signal pins at the outline stand clear of them.

Track budget
^^^^^^^^^^^^

Vertical signals in the trunk run on M3, M5 and M7 and are counted against the tracks of those layers across the trunk width. Ports that lie beyond the trunk's width turn in a channel on M4 and M6, and each of them crosses the trunk edge on its side, so the crossings of each half of a channel are counted against that channel's tracks. The pitches are those of the platform's track definition.

The upper half of the trunk carries about 1,484 vertical signals: the row-data bus (576), the fetch path (300), the gradient links (308, with the credit and busy returns), the lookup links (252) and the results (48).

.. list-table:: trunk, 44.280 um
   :header-rows: 1

   * - layer
     - pitch
     - tracks
   * - M3
     - 0.036 um
     - 1,230
   * - M5
     - 0.048 um
     - 922
   * - M7
     - 0.064 um
     - 691, of which about 80 lie under four power strap pairs
   * - all three
     -
     - about 2,760 clear of the straps

The 1,484 signals take 69% of M3 and M5 together, or 54% of all three layers. M3 is shared with the wiring of the trunk's own cells, so M7 is the reserve for the links.

The north edge carries 1,197 ports at a pin step of 0.128 um. The 264 ID lane ports stand over the trunk, because the shard bits are computed from them before the ingress register within the 500 ps input budget. The result lanes lie west of them and the gradient lanes east, and ``bus_out``, which leaves a station flop, takes the outer positions, 414 bits west and 162 east, so that the two halves of the north channel turn about as many signals. 346 pin positions lie over the trunk. The south edge carries the clock and reset pins at the spine, ``bus_in`` split on both sides of them, then the fetch lanes 0 and 1 to the west and 2 and 3 to the east, and the scan ports at the east end.

.. list-table:: channel crossings on M4 (0.048 um) and M6 (0.064 um)
   :header-rows: 1

   * - channel
     - height
     - tracks per half
     - crossings, west half
     - crossings, east half
   * - north
     - 20 um
     - 728 (416 + 312)
     - 425 (58%)
     - 425 (58%)
   * - south
     - 12 um
     - 437 (250 + 187)
     - 272 (62%)
     - 316 (72%)
   * - east, between partitions
     - 10 um
     - 364 (208 + 156)
     -
     - 88 AHB-Lite ports (24%)

The global route of the placed top showed that this budget leaves out too much. The placed trunk has up to 2,137 nets crossing one horizontal cut near the middle channel, not 1,484, because the spine's logic for each shard and each bus station spreads along the trunk, and the trunk's own cells need M3 for their pins. The vertical tracks of the trunk, less the router's reserve, are about 2,000. With M7 over the partitions reachable only through the channels, the router pushed the excess horizontally into the partitions, where no horizontal layer was free, and ended with 23,755 gcells of overflow. The shared M6 strip gives the trunk's signals a way onto the M7 tracks over the partitions beside it. Trial global routes of the same placement, ten congestion iterations each, ended with 6,826 gcells of overflow with a 20 um strip, 639 with 30 um and 159 with 40 um (the last two with the router's reserve on M5 to M7 cut from 30% to 15%). A strip that wide lies over the table macros, and the partition then overflowed in its own global route, so the strip is the 24 um link strip. With it the top's trial ended with 1,154 gcells of overflow, 1,146 of them on M6 within 9 um beyond the strip's inner edge, where the vertical wires had filled the M7 tracks over the strip and looked for more. Without the router's reserve on M7, which at the top carries only long wires and the straps, the same trial ended with 9.

A first pin plan put all of ``bus_in`` and the scan ports east of the clock pin, which gave the east half of the south channel 453 crossings against 437 tracks. The review of the revised plan showed that centring ``bus_in`` alone moves the excess west, so the fetch lanes are split two on each side. The global route of the placed top judges these budgets.
