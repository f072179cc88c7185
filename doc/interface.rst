Matara-EGE ports and registers
==============================

Matara-EGE takes up to four 64-bit embedding IDs a cycle, gives each one a slot of its shard, returns the slot on the same lane exactly 11 cycles later, and asks the HBM controller for the row of every new slot. In the backward pass it adds BF16 gradient beats into FP32 accumulators kept per slot. An AHB-Lite slave holds the configuration, the counters and a window into the memories. This document gives every port and register of ``ege_top`` and of its partition ``ege_shard``, and the outcome wherever two requests can meet on one address or resource.

All core-domain ports are sampled and driven on the rising edge of ``core_clk``. AHB-Lite ports belong to ``hclk``. A transfer on a valid/ready lane happens at an edge where both are high.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 8 66

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low, asserted asynchronously and released inside through ``reset_sync``
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 500 MHz, asynchronous to ``core_clk``. Either clock may run slower than rated, at any ratio.
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - fabric reset, active low, synchronous to ``hclk``
   * - ``id_valid``
     - in
     - 4
     - core
     - one bit per ID lane
   * - ``id_data``
     - in
     - 256
     - core
     - lane k in bits 64k+63..64k
   * - ``id_ready``
     - out
     - 4
     - core
     - thermometer code: lanes 0 to m-1 may transfer this cycle
   * - ``res_valid``
     - out
     - 4
     - core
     - one bit per result lane
   * - ``res_data``
     - out
     - 48
     - core
     - lane k in bits 12k+11..12k: slot id [9:0] with the shard in [9:8], new [10], overflow [11]
   * - ``grad_valid``
     - in
     - 4
     - core
     - lane k carries beat k of a gradient row
   * - ``grad_data``
     - in
     - 300
     - core
     - lane k in bits 75k+74..75k: four BF16 elements [63:0], slot id [73:64], parity [74]
   * - ``grad_ready``
     - out
     - 1
     - core
     - one transfer of up to four beats may happen this cycle
   * - ``fetch_valid``
     - out
     - 4
     - core
     - one bit per fetch lane
   * - ``fetch_data``
     - out
     - 300
     - core
     - lane k in bits 75k+74..75k: ID [63:0], slot id [73:64], parity [74]
   * - ``fetch_credit``
     - in
     - 4
     - core
     - a one-cycle pulse on lane k returns one credit of lane k
   * - ``bus_in``
     - in
     - 576
     - core
     - row-data bus from the HBM controller
   * - ``bus_out``
     - out
     - 576
     - core
     - ``bus_in`` delayed by exactly three ``core_clk`` cycles
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - test mode: clock gates open, ``core_rst_n`` drives the core reset directly
   * - ``scan_in``, ``scan_out``
     - in, out
     - 21
     -
     - chains 0 to 3 in the spine's core domain, chain 4 in the fabric domain, chains 5+4s to 8+4s in ``u_shard<s>``

Even parity: bit 74 of a fetch or gradient lane is the exclusive OR of bits 73 to 0, so that the 75 bits hold an even number of ones.

Lookup
------

The admission offers m lanes a cycle, ``id_ready`` = 2^m - 1, from registered state only, so ``id_ready`` never depends on ``id_valid`` of the same cycle. A lane k < m with ``id_valid[k]`` low is a bubble. Its ID is hashed (see Hash) to a shard and two buckets.

An ID taken in cycle t, with ``id_valid[k]`` and ``id_ready[k]`` high in that cycle, has its result on the same lane in cycle t+11, counted as for the row-data bus. ``res_valid[k]`` is high in that cycle alone, and a lane that took no ID in cycle t has ``res_valid[k]`` = 0 in cycle t+11. The results of IDs taken in one cycle leave together, so results are in order by construction.

.. list-table:: result of one lookup
   :header-rows: 1

   * - case
     - slot id
     - new
     - overflow
     - fetch
   * - key present (in the table, insert queue, kick register or stash)
     - its slot
     - 0
     - 0
     - none
   * - key absent, a slot free
     - next slot of the shard's counter
     - 1
     - 0
     - one request
   * - key absent, all 256 slots of the shard given out
     - {shard, 8'd0}
     - 0
     - 1
     - none

Slots of a shard are handed out in order 0, 1, 2, ... 255 from a clear. A slot is freed only by a clear or a core reset.

Lookups of one shard are served in order of arrival, and within one transfer in lane order. The same key in two lanes of one transfer, or in two transfers back to back, therefore returns one slot: the first lookup gets new = 1 and issues the fetch, every later one gets new = 0. A key that was dropped by an insert failure (see Inserts) is absent afterwards, so its next lookup gets a second slot and a second fetch. This is the only way one key can hold two slots, and it is counted.

The admission rule gives m = min(4, 8 - B, F), where B is the largest over the four shards of the issue-queue occupancy at the start of the cycle (idle-cycle grants included) plus the lanes of that shard in the group held in the ingress register, and F is the number of free entries of the result store. ``id_ready`` is 0 while a clear is in progress, and while ``core_rst_n`` is asserted, without waiting for a clock edge.

Hash
----

The hash of an ID is h = H(ID xor seed), where seed is the 64-bit seed of the last clear and H is a bijection on 64 bits. With x = ID xor seed:

#. The shard is s = {parity(x and M1), parity(x and M0)}, with M0 = 64'hDB6D_B6DB_6DB6_DB6D and M1 = 64'h6DB6_DB6D_B6DB_6DB6. Every ID bit enters s[0], s[1] or both (M0 or M1 is all ones), so sequential, even and high-field IDs all spread over the four shards.
#. v = x[63:2] xor (s[0] ? C0 : 0) xor (s[1] ? C1 : 0), with C0 = 62'h1555_5555_5555_5555 and C1 = 62'h0F0F_0F0F_0F0F_0F0F.
#. L = v[61:31], R = v[30:0] xor L.
#. Four Feistel rounds i = 0 to 3, each (L, R) = (R, L xor F(R, K_i)) with F(r, k) = (rotl(r,1) and rotl(r,7)) xor rotl(r,3) xor rotl(r,13) xor k on 31 bits, and K_0 = 31'h2B7E1516, K_1 = 31'h28AED2A6, K_2 = 31'h1BF71588, K_3 = 31'h09CF4F3C.
#. h = {L, R, s}.

H is invertible: the rounds run backwards from h[63:2], which gives x[63:2], and x[1:0] then follow from s and the parities of the upper bits. The spine computes s from the port, before the ingress register, and the rest of H in the next cycle.

.. list-table:: fields of h
   :header-rows: 1

   * - field
     - bits
   * - shard
     - h[1:0]
   * - way-0 bucket
     - h[9:2]
   * - way-1 bucket
     - h[17:10]
   * - way-0 tag
     - h[63:10]
   * - way-1 tag
     - {h[63:18], h[9:2]}

The low byte of each tag is the other way's bucket, so an entry moves to its other way without the ID.

Fetch requests
--------------

Every lookup with new = 1 gives exactly one fetch request, with the ID as received, the slot id and parity. Requests leave in the order of their results, oldest first, and in one cycle the older request is on the lower-numbered lane. A request is never sent before its result leaves, and with every lane holding credits it leaves three cycles after its result. The spine assigns lanes from its own count of credits, which sees a returned credit a few cycles after the pulse, so which lanes carry the requests of one cycle is otherwise free. A lane never sends without a credit.

Each lane holds FETCH_CREDITS = 8 credits after a core reset. Sending on a lane takes one credit, and a pulse on ``fetch_credit[k]`` returns one. A lane never sends without a credit, and never holds more than eight. The controller's credit side must be reset by the same ``core_rst_n``. Pulses while ``core_rst_n`` is asserted, and at the first two edges after its release, may be lost, because the release passes the two flops of ``reset_sync`` and the core flops reset synchronously. From the third edge after the release on, every pulse counts. A pulse on a lane that already holds eight credits is a controller error, so a controller reset with the core never pulses in those first two edges, and a pulse there is lost.

A result entry stays in the 48-entry result store until its result has left and every fetch request of its own or an older entry has been sent, so entries are freed in order, at most four a cycle, hits and overflows included. A fetch request counts as sent when it is given its lane at the north end of the trunk, three cycles before it appears on ``fetch_valid``. Without credits the store fills, with hits and overflows behind the first waiting fetch, and the admission then offers no lanes.

Gradients
---------

A gradient row of slot s is 16 BF16 elements in four beats. Lane k of ``grad_data`` carries beat k, elements 4k to 4k+3 in bits [15:0], [31:16], [47:32] and [63:48]. One transfer can carry beats of different rows and slots. ``grad_ready`` is registered. It is high while every shard's gradient queue in the spine has room for four beats more than those it holds and those in flight, and it is 0 during a clear and while ``core_rst_n`` is asserted, without waiting for a clock edge.

A beat whose parity is wrong is dropped, counted under PARITY_ERRORS and sets the sticky status PARITY_ERROR. Every other beat is added into its slot's accumulator: element e of slot s becomes fp32_add(element e, widen(bf16 element)). Beats for one slot and beat position are added in arrival order, within one transfer in lane order. Beats for other slots or positions may complete in any order.

FP32 accumulation:

* widen(b) = {b, 16'h0000}, exact.
* Addition is IEEE 754 binary32 with round to nearest, ties to even.
* A subnormal operand is taken as zero of its sign. A result whose magnitude is below 2^-126 becomes zero of its sign.
* Any NaN operand, and the sum of two infinities of opposite sign, gives the quiet NaN 32'h7FC00000.
* An infinity plus a finite value is that infinity. Overflow gives the infinity of the result's sign.
* The sum of two zeros of opposite sign, and an exact cancellation, give +0.

With ACC_LANES = 4 a shard completes one gradient row every four cycles, whether the rows are for distinct or repeated slots.

Row-data bus
------------

``bus_out`` in cycle t+3 equals ``bus_in`` of cycle t. The bus has three pipeline stations and no reset or enable, and keeps flowing through either reset and through a clear.

Registers
---------

The register block answers AHB-Lite transfers with ``hsel`` = 1, ``hready`` = 1 and ``htrans`` NONSEQ or SEQ. Every access is a 32-bit word: a transfer with ``hsize`` other than 3'b010, or with ``haddr[1:0]`` other than 0, or to an address not in the table, gets an ERROR response and has no effect. ERROR is the two-cycle AHB-Lite response, with no wait state before it. IDLE and BUSY transfers get a zero-wait OKAY.

.. list-table:: register map
   :header-rows: 1
   :widths: 8 14 8 70

   * - address
     - name
     - access
     - content
   * - 0x000
     - ID
     - R
     - 32'h45470001
   * - 0x004
     - CTRL
     - W
     - bit 0 CLEAR: 1 starts a clear. bit 1 SNAPSHOT: 1 copies every counter into the counter registers. Reads give 0.
   * - 0x008
     - STATUS
     - R
     - bit 0 CLEAR_BUSY, bit 1 SNAPSHOT_BUSY, bit 2 CORE_RESET (the core domain is in reset), bit 3 WINDOW_BUSY, bit 8 INSERT_FAIL, bit 9 PARITY_ERROR
   * - 0x010
     - SEED_LO
     - RW
     - seed bits 31:0 for the next clear, reset 0
   * - 0x014
     - SEED_HI
     - RW
     - seed bits 63:32 for the next clear, reset 0
   * - 0x018
     - KICK_LIMIT
     - RW
     - bits 3:0, kick steps allowed per insert before the stash, for the next clear, reset 8
   * - 0x020
     - WIN_ADDR
     - RW
     - [1:0] 32-bit word of the 128-bit macro word, [9:2] macro address, [12:10] macro (0 way 0, 1 way 1, 2 to 5 accumulator 0 to 3), [14:13] shard; reset 0
   * - 0x024
     - WIN_DATA
     - RW
     - a read returns the word that WIN_ADDR selects; a write replaces it
   * - 0x040 + 4n
     - counter n
     - R
     - value at the last snapshot, n = 0 LOOKUPS, 1 HITS, 2 NEW_SLOTS, 3 OVERFLOWS, 4 KICKS, 5 STASH_ENTRIES, 6 INSERT_FAILS, 7 FETCHES, 8 GRAD_BEATS, 9 PARITY_ERRORS

Reads of write-only bits and reserved bits give 0. Writes to read-only registers get an ERROR response, except to STATUS, which ignores them.

Counters are 32 bits and wrap. They count in the core domain, at most three core cycles after their events, and are zeroed by the core reset only, not by a clear: LOOKUPS every ID taken, HITS every result with new = 0 and overflow = 0, NEW_SLOTS every result with new = 1, OVERFLOWS every result with overflow = 1, KICKS every kick step, STASH_ENTRIES every entry written to a stash, INSERT_FAILS every entry dropped with the stash full, FETCHES every fetch request sent, GRAD_BEATS every beat taken with good parity, PARITY_ERRORS every beat dropped for parity. After a fabric reset, until a SNAPSHOT written after it ends, a counter read returns 0 or the values of a SNAPSHOT that the reset cut short. The snapshot registers keep their values through a core reset.

INSERT_FAIL and PARITY_ERROR are sticky flags of the core domain, cleared by a clear and by the core reset, and seen in STATUS through a synchronizer, two to three ``hclk`` cycles late.

Register accesses that cross to the core
----------------------------------------

CTRL.CLEAR, CTRL.SNAPSHOT, a WIN_DATA read and a WIN_DATA write cross to the core through a request and acknowledge handshake. Each is one request; the data it carries (seed and kick limit, window address and write data) is held in transfer registers that ``hresetn`` does not reset and that stay fixed until the acknowledgement.

.. list-table:: outcome of a crossing access
   :header-rows: 1

   * - access
     - wait (``hreadyout`` low)
     - response
   * - any CTRL write
     - one ``hclk`` cycle, because the data phase decides the response
     - as below. A CTRL write takes effect at its first data-phase edge, so a fabric reset sampled at that edge cancels it and one sampled later lets it complete. A SNAPSHOT that waits for one cut short by an earlier fabric reset makes its request at that one's acknowledgement, and a fabric reset sampled before then cancels it.
   * - CTRL.CLEAR = 1 with no clear in progress
     - none more
     - OKAY; CLEAR_BUSY rises and falls when the walk has ended
   * - CTRL.CLEAR = 1 while CLEAR_BUSY is 1 (a clear in progress, one still outstanding from before a fabric reset, or the walk after a core reset)
     - none more
     - OKAY, ignored
   * - CTRL.SNAPSHOT = 1
     - until the counters are copied, a few core cycles
     - OKAY
   * - counter read
     - none, except while SNAPSHOT_BUSY is 1 after a fabric reset cut a snapshot short
     - OKAY, the value of the last snapshot, also while CORE_RESET is 1
   * - WIN_DATA read or write
     - until the shard has done it, at most 15 core cycles from the shard's request to its done under any traffic, for table and accumulator macros alike (the bubble waits behind up to seven queued lookups, an accumulator access waits at most 4 + 4/ACC_LANES cycles for the adder pipeline), plus the crossing of two synchronizer flops and a register each way, or until a clear ends
     - OKAY
   * - CTRL write with CLEAR or SNAPSHOT set, or a WIN_DATA access, while CORE_RESET is 1
     - none more than the first cycle of the ERROR response (a CTRL write keeps its one wait state)
     - ERROR
   * - CTRL write of 0 while CORE_RESET is 1
     - none more
     - OKAY
   * - a crossing access waiting when the core reset is asserted
     - ends
     - ERROR, and a SNAPSHOT so ended may have copied the counters
   * - a register access while another crossing of the same kind is still waiting for its acknowledgement from before a fabric reset
     - until that acknowledgement
     - as for the access

STATUS reads CLEAR_BUSY 1, SNAPSHOT_BUSY 0, WINDOW_BUSY 0 and CORE_RESET 1 while the core is in reset. A clear requested before a core reset is dropped, and the reset's own clear replaces it. One window access is in flight at a time, and none is accepted while a clear is in progress. The sticky flags are cleared at the edge where the walk starts.

CLEAR and SNAPSHOT in one write are both carried out, the clear first. A window access against lookups, inserts or gradients on the same address is ordered by the cycle in which the shard performs it: a read returns the word as it is in the macro at that cycle, and pending inserts or beats in the adder pipeline are not in it. A window write to a table macro while lookups run leaves the results of keys in that bucket undefined until the next clear, so software writes the table only with traffic stopped. A window access to an accumulator macro stops new beats for that macro from its request on, then waits until no beat for that macro is in the adder pipeline (at most 4 + 4/ACC_LANES cycles), so it meets no beat of the same word. A table window write is a read and then a write with no insert or kick write between them. An insert that read its bucket before the window write can still write that bucket afterwards, with the other entry as the insert read it, which is one more reason to write the table only with traffic stopped.

Clear
-----

A clear starts from CTRL.CLEAR or from the release of the core reset. The core first holds ``id_ready`` and ``grad_ready`` low and waits until every accepted lookup has returned its result, every fetch request has been sent, and the gradient queues, links and adder pipelines are empty. It then takes the seed and kick limit from the transfer registers (after a core reset, seed 0 and kick limit 8), discards every shard's insert queue, kick register and stash, resets the slot counters, and walks the 256 addresses of all 24 macros, writing zeros: every table entry becomes invalid and every accumulator +0. The walk takes 256 cycles and a few more to start and end. ``id_ready`` and ``grad_ready`` rise again after the walk, and CLEAR_BUSY falls. A lookup after the clear sees an empty table, so every ID that was present before is absent.

Resets
------

.. list-table:: reset of one domain alone
   :header-rows: 1

   * - event
     - core domain
     - fabric domain
   * - ``core_rst_n`` asserted
     - ``id_ready`` and ``grad_ready`` fall at once; lookups, results, fetches and gradients are dropped at the next edge, counters and flags at the edge after it; fetch credits return to eight; results of IDs taken before are not returned
     - STATUS.CORE_RESET rises two to three ``hclk`` cycles later; a waiting crossing access ends with ERROR; new crossing accesses get ERROR
   * - ``core_rst_n`` released
     - a clear with seed 0 and kick limit 8 starts; ``id_ready`` and ``grad_ready`` rise when it ends, after the 263rd ``core_clk`` edge
     - CORE_RESET falls; crossing accesses are accepted again
   * - ``hresetn`` asserted
     - keeps running with the configuration of the last clear; a crossing request already made is completed
     - registers return to their reset values; ``hreadyout`` is 1 and no transfer is taken
   * - ``hresetn`` released
     - no effect
     - a NONSEQ transfer in the first ``hclk`` cycle after the release is taken and answered as usual

``core_rst_n`` must be held asserted for at least 16 ``core_clk`` cycles and 8 ``hclk`` cycles, and ``hresetn`` for at least 2 ``hclk`` cycles. At power-up both are asserted together. The row-data bus ignores both resets.

Transfers in the first cycle after the core reset: ``id_ready`` and ``grad_ready`` stay low until the walk has ended, so no ID or gradient is taken before it. Counting the first rising edge of ``core_clk`` after the release as edge 1, both ready outputs are low up to edge 262 and high after edge 263, with ``id_ready`` = 1111, so an ID or gradient transfer waiting at the port is taken at edge 264 exactly. This holds for a release that meets the recovery time of the core's reset synchronizer before edge 1. A release closer to that edge can add one edge. A ``fetch_credit`` pulse is counted from the third edge after the release. On the fabric side a NONSEQ transfer whose address phase falls in the first ``hclk`` cycle after the release of ``hresetn`` is taken with no wait state.

Partition ``ege_shard``
-----------------------

``ege_top`` holds four instances, ``u_shard0`` to ``u_shard3``. Every output of the partition leaves a flop. Its inputs come from spine flops, and only the lookup hash and valid pass through logic to the macro pins and tag flops within one cycle.

.. list-table:: ports of ege_shard
   :header-rows: 1
   :widths: 18 6 6 70

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - clock, and the synchronized core reset, active low, used as a synchronous reset
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, out
     - 1, 1, 4, 4
     - scan shift enable, test mode, four chains
   * - ``lk_valid``, ``lk_hash``
     - in
     - 1, 62
     - a lookup this cycle with h[63:2]; the macros take the buckets at the next edge
   * - ``rs_valid``, ``rs_slot``, ``rs_new``, ``rs_overflow``
     - out
     - 1, 8, 1, 1
     - the result, from a flop, two edges after the edge that launched ``lk_valid``
   * - ``idle_req``
     - out
     - 1
     - the shard asks for cycles without a lookup
   * - ``clear_start``, ``kick_limit``
     - in
     - 1, 4
     - one-cycle pulse that starts the walk, with the kick limit to keep
   * - ``clear_busy``
     - out
     - 1
     - high from the cycle after ``clear_start`` (or after reset) until the walk has ended
   * - ``gr_valid``, ``gr_beat``, ``gr_slot``, ``gr_data``
     - in
     - 1, 2, 8, 64
     - one gradient beat: position, slot and four BF16 elements
   * - ``gr_credit``
     - out
     - 1
     - one credit returned, one pulse per beat that has left the shard's input FIFO
   * - ``grad_busy``
     - out
     - 1
     - a beat is in the input FIFO or the adder pipeline
   * - ``win_valid``, ``win_write``, ``win_macro``, ``win_addr``, ``win_word``, ``win_wdata``
     - in
     - 1, 1, 3, 8, 2, 32
     - a window access, held until ``win_done``
   * - ``win_done``, ``win_rdata``
     - out
     - 1, 32
     - one-cycle pulse when the access is done, with the read word
   * - ``ev_kick``, ``ev_stash``, ``ev_insert_fail``
     - out
     - 1 each
     - one-cycle pulse per kick step, per stash write, per dropped entry

The spine issues at most one lookup per shard a cycle. A cycle with ``lk_valid`` = 0 is free for the shard's own use of the table macros: inserts, kick steps, the walk and window accesses. The shard's result flop captures slot, new and overflow at the edge after the macro read, and the spine's result store takes them at the following edge. The spine holds at most GRAD_CREDITS = 8 beats unacknowledged on a link.

Table entries
^^^^^^^^^^^^^

A table macro word is one bucket: entry 0 in bits [63:0] and entry 1 in [127:64]. An entry is tag [53:0], slot [61:54], valid [62] and spare [63] (0).

Accumulator macro k holds beat k of every slot, at the slot's address: element 4k in bits [31:0], 4k+1 in [63:32], 4k+2 in [95:64] and 4k+3 in [127:96].

Inserts, kicks and the stash
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A lookup that misses with a slot free places its key and slot in the insert queue (16 entries). The shard raises ``idle_req`` while the queue holds INSERT_THRESHOLD = 4 entries or more, while a kick is in progress, or while a window access waits for a table macro. An insert reads both buckets of its key in one free cycle and writes the key into a free entry, way 0 first and entry 0 first, in a later free cycle. If all four entries are valid, it writes the key into way 0 over entry 0 of its way-0 bucket, and the resident so displaced is held in the kick register and moved to its other way in the same manner, alternating ways, one kick step per read and write. An insert may take KICK_LIMIT kick steps; the entry still held after them goes to the stash (four entries). With the stash full that entry is dropped, INSERT_FAIL is set and INSERT_FAILS counts it. A stash entry stays until the next clear. Every lookup searches the insert queue, the kick register and the stash in the same cycle as its macro compare.

A clear discards the insert queue, the kick register and the stash before the first walk write, and cancels any table update in progress. A ``clear_start`` during a walk, including the walk after a core reset, restarts it: ``clear_busy`` stays high without a gap and falls 256 cycles after the last ``clear_start``, and the kick limit of that ``clear_start`` is kept. The spine ends its hold only after it has seen every shard's ``clear_busy`` high after ``clear_start`` and then low, so any number of flops on that link is safe.

Spine control block ``ege_control``
-----------------------------------

``ege_control`` holds the AHB-Lite slave, the register block, the counters, the clear sequence and every crossing between ``hclk`` and ``core_clk``. The rest of the spine sees it through these ports.

.. list-table:: ports of ege_control beside the AHB-Lite ports
   :header-rows: 1
   :widths: 22 6 6 66

   * - port
     - dir
     - width
     - meaning
   * - ``core_rst_n``
     - in
     - 1
     - synchronized core reset from ``reset_sync``
   * - ``core_rst_n_raw``
     - in
     - 1
     - the ``core_rst_n`` pin, only for the synchronizer that tells the fabric domain of a core reset
   * - ``spine_idle``
     - in
     - 1
     - registered: the result store is empty, every fetch request has been sent, the spine's gradient queues are empty and every gradient credit is back
   * - ``shard_grad_busy``, ``shard_clear_busy``
     - in
     - 4, 4
     - the shards' ``grad_busy`` and ``clear_busy``
   * - ``core_hold``
     - out
     - 1
     - registered: a clear is in progress (from the request until the walk has ended, also after a core reset); the spine then offers no ID or gradient transfer
   * - ``seed``, ``kick_limit``
     - out
     - 64, 4
     - configuration of the last clear, for the hash units and the shards
   * - ``clear_start``
     - out
     - 1
     - one-cycle pulse to all four shards once the spine and shards are drained
   * - ``win_valid``
     - out
     - 4
     - a window access to shard s, held until ``win_done[s]``
   * - ``win_write``, ``win_macro``, ``win_addr``, ``win_word``, ``win_wdata``
     - out
     - 1, 3, 8, 2, 32
     - the window access, common to the four shards
   * - ``win_done``, ``win_rdata``
     - in
     - 4, 128
     - the shards' ``win_done`` and ``win_rdata``, shard s in bits 32s+31..32s
   * - ``count_lookups``, ``count_hits``, ``count_new``, ``count_overflows``, ``count_fetches``, ``count_grad_beats``, ``count_parity_errors``
     - in
     - 3 each
     - number of such events this cycle, 0 to 4
   * - ``shard_kick``, ``shard_stash``, ``shard_insert_fail``
     - in
     - 4 each
     - the shards' event pulses

``core_hold`` rises in the cycle after a clear request reaches the core and stays high until every shard's ``clear_busy`` has fallen after ``clear_start``. ``clear_start`` is sent once ``spine_idle`` is high and every ``shard_grad_busy`` is low, both for two cycles in a row while ``core_hold`` is high. The seed and kick limit change at that same edge.
