Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and worked from the requirements and the plan alone. Each row gives a case that fails under the plan as it stood, its severity, the fix now in Matara-EGE specification and Matara-EGE ports and registers, and the testbench run, model test or flow run that covers it. Testbench runs are named by their ``+test`` argument.

.. list-table:: findings on the plan
   :header-rows: 1
   :widths: 5 37 7 29 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The shard and both buckets were taken from the Feistel half that is final after one round, so 14 ID bits never reached a bucket field. Nine IDs that differ only in bits 50 and up fall into one bucket pair. The kicks cycle, the stash fills and a key already returned as new is dropped, so its next lookup takes a second slot and a second fetch.
     - high
     - The hash is two keyed bijections. A short network on all 64 bits gives the shard before the ingress register, and a Feistel network of several rounds on the other 62 bits gives buckets and tags.
     - ``model/test_model.py`` (reach and spread), ``model/figures.py``, test=highfield
   * - R2
     - The admission constant was one short. Reading the backlog as queue occupancy at the start of the cycle, m = min(4, 7 - sum) holds waits to five cycles and gives 3.16 lookups per cycle on uniform hits, below the 3.2 required.
     - high
     - m = min(4, 8 - B, F), which allows a wait of six cycles and 44 lookups in flight.
     - ``model/figures.py``, pipeline model under ``make model`` (six-cycle bound), test=workload (lookup rate and latency)
   * - R3
     - The ``id_ready`` path missed its 400 ps output budget. About 550 ps of logic and clock to output, with 5% OCV, exceeds the 570 ps left after 30 ps of uncertainty.
     - high
     - The shard bits are computed before the ingress register and the headroom of each shard a cycle early, which leaves a path of about 290 ps. Port registers are clocked within 30 ps of the mean arrival.
     - sign-off timing of ``ege_top``, mode func, port ``id_ready``
   * - R4
     - A 12 um north channel had to turn about 1,650 signals, the north ports beyond the trunk and the trunk's overflow on M7, which is 124% of its tracks. A 15 um trunk and 117 x 184 um partitions also missed their utilization targets, and the die came to 1.614:1.
     - high
     - North channel of 20 um, trunk and partitions sized from their cell areas, die at 1.60:1, and a track budget per layer and channel (Matara-EGE specification, section Floorplan).
     - floorplan check in CI, global route of ``ege_top`` (``make top-groute``)
   * - R5
     - The result store freed an entry as soon as its result was a hit, before the in-order result left at E10. A later group reused the entry, and the earlier group returned wrong results.
     - high
     - An entry is freed only after its result has left and, for a new slot, its fetch request has been chosen. Entries are freed in order.
     - test=hits
   * - R6
     - Overflow results were neither hits nor fetched, so their entries were never freed. After 48 overflows ``id_ready`` stayed low until a core reset. An overflow miss was also placed in the insert queue.
     - high
     - An overflow frees its entry when its result leaves and is not inserted.
     - test=overflow
   * - R7
     - A window access waited for a free macro cycle that never came under full-rate or hot-key lookups. ``hreadyout`` stayed low and the AHB-Lite bus hung.
     - high
     - A waiting window access raises ``idle_req`` like a full insert queue, and completes within about ten core cycles.
     - test=window
   * - R8
     - At the core reset ``id_ready`` and ``grad_ready`` stayed high for up to a cycle after assertion, so transfers were taken into logic in reset. Credit pulses around the release met counters still in reset, and a lane could lose all its credits.
     - high
     - The asserted reset forces both ready outputs low without a clock edge. Credit counters reset to the controller's buffer depth, and the controller's credit side must be on the same reset (Integration notes, section Fetch credits).
     - test=core_reset, test=credits
   * - R9
     - With ``hresetn`` released through a synchronizer, a NONSEQ transfer in the first ``hclk`` cycle after the release got OKAY from a register block still in reset, and the write was lost.
     - high
     - ``hresetn`` is used directly as a synchronous reset of the fabric domain and timed as an AHB-Lite input.
     - test=fabric_reset, test=ahb
   * - R10
     - A clear during gradient traffic zeroed the accumulators while accepted beats were still queued. Those beats then landed on cleared slots, and a walk write could meet a beat's read-modify-write.
     - medium
     - A clear holds both ready outputs low and drains lookups, fetches and gradient beats before it takes the configuration and walks. CLEAR_BUSY shows it.
     - test=clear, test=gradients

.. list-table:: faults found since
   :header-rows: 1
   :widths: 5 37 7 29 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R11
     - The second hash took the shard from suffix parities, in which bit 0 xor bit 1 of the shard equals ID bit 0, so even IDs used two shards. IDs that differ only in bits 50 and up put 160 keys into one way-0 bucket against 32 expected, and 1,024 of them dropped 59 keys.
     - high
     - The shard is two parities over interleaved masks, the left half is folded into the right, and a fourth round is added (Matara-EGE ports and registers, section Hash).
     - ``model/test_model.py`` (spread), ``model/figures.py``, test=highfield
   * - R12
     - Under all-miss traffic into one shard, idle-cycle grants that leave admission running, or a single outstanding grant, let lookups keep missing faster than inserts drain, and the 16-entry insert queue overflows.
     - high
     - While the spine's copy of any ``idle_req`` is high, the spine grants every requesting shard an idle cycle each cycle and offers no lanes. The queue then peaks at 15 entries.
     - test=overflow (300 new IDs in one shard, no insert failure), pipeline model under ``make model``
   * - R13
     - A grant that entered the issue queue in the cycle the spine took a full group counted in B only from the next cycle, and a lookup waited seven cycles, so its result was late.
     - high
     - A grant counts in the cycle it is granted. No lanes are offered in a granting cycle, which meets this.
     - pipeline model under ``make model``, ``model/test_model.py`` (admission bound with grants), test=overflow
   * - R14
     - ``idle_req`` used in the cycle it arrives brings the partition boundary, up to 55% of the period, into the ``id_ready`` path.
     - high
     - The spine registers ``idle_req`` once more and uses the copy for both the grant and B. The headroom of each shard is registered.
     - sign-off timing of ``ege_top``, mode func, port ``id_ready``
   * - R15
     - ``win_valid`` is still high in the cycle of ``win_done``, and the shard took it as a new access, so one window access was done twice.
     - medium
     - The shard ignores ``win_valid`` for the two cycles after its own ``win_done``.
     - message model under ``make model``, test=window
   * - R16
     - ``grad_busy`` covered only the shard's input FIFO. The credit returns when a beat leaves the FIFO, before its sum is written, so a clear could start with a beat in the adder and that beat landed after the walk.
     - high
     - ``grad_busy`` covers the FIFO, the adder pipeline and a beat arriving in the present cycle.
     - message model under ``make model``, test=clear, test=gradients
   * - R17
     - The first interface specification gave a CTRL write with CLEAR no wait state. ``hwdata`` arrives 1,000 ps into the cycle, so the registered ``hreadyout`` cannot depend on it.
     - low
     - Every CTRL write, CLEAR included, takes one wait state, and Matara-EGE ports and registers, section Register accesses that cross to the core, states it.
     - test=ahb
   * - R18
     - The spine's datapath came to 41,474 cells and 14,695 flops, 2.4 times its estimate of 17,000 cells, and ``ege_control`` adds 2,923 cells. The 19 um trunk cannot hold it at 58%.
     - high
     - The trunk is rederived at 44.5 um and the die at 274.6 x 439.4 um (Matara-EGE specification, section Floorplan). The trunk is 44.280 um wide since the partitions were sized from the frozen design's areas inside the same die (Matara-EGE specification, section RTL freeze and die outline). The gradient queues are cut from 16 to 12 beats, the least depth that keeps rows rotating over the four shards at full rate. Resynthesized with the revised hash, the top has 54,897 cells of its own, about 3.2 times the estimate, and the sign-off size check passes, since buffers and ties aside the count lies within 1.5 times the limit of 34,000. The planned size of the spine is corrected to this figure in Matara-EGE specification, section Floorplan.
     - floorplan check in CI, synthesis of ``ege_top``
   * - R19
     - The placed top missed by 90 to 115 ps at ``id_ready``. The admission read the lane registers that feed the hash, and the placer put them with the issue queues near the die centre, 270 um from the ID pins, so 145 ps of the ready path was wire.
     - high
     - The admission reads its own 16-flop copy of the lanes taken, decoded by shard, which is placed next to the ready pins. The placed top then reads -4.0 ps at the slow corner.
     - runs top_place_6 and top_place_7; every bench run


Cases from a second review of the plan
--------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 37 7 29 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - A clear did not stop pending inserts and kicks. An insert or kick in progress at the clear wrote its entry after the walk, so an old key could survive the clear and hold two places.
     - high
     - The clear discards the insert queue, the kick register and the stash before its first walk write, and cancels any table update in progress.
     - test=clear, pipeline model under ``make model`` (clear against pending inserts)
   * - C2
     - The top-level IR-drop check has no load for the four partitions, so the summed drop of the two levels is not checked.
     - medium
     - The sign-off tool loads each hardened block with the power of its own run by default. The target check of the release steps (``scripts/check_targets.py``) reads the drop on VDD and on VSS from each level's sign-off report, adds the two levels per rail and holds the sum to 3%. It fails the rail when either report or its drop is missing, or when the top's macro power is below four times the partition's, which would mean the partitions' load is not in the top's analysis.
     - target check of the release steps: summed drop 2.04% on VDD and 1.94% on VSS in release_5
   * - C3
     - A fabric reset during a clear changed the seed that the core was about to load.
     - medium
     - The transfer registers are not reset by ``hresetn`` and stay fixed until the acknowledge. The outstanding request completes before the toggles realign.
     - test=fabric_reset

Review of the revised plan
--------------------------

The revised plan (Matara-EGE specification and Matara-EGE ports and registers, with the revised hash, the idle-cycle rule, the 12-deep gradient queues and the rederived floorplan) was reviewed in the same way, by a reviewer who read only the requirements and those two documents. Each fault was then checked against the RTL with a directed simulation before anything was changed.

.. list-table:: findings on the revised plan
   :header-rows: 1
   :widths: 5 37 7 29 22

   * - id
     - failing case
     - severity
     - fix or finding
     - covered by
   * - F1
     - All IDs in shard 0 with B = 7. The held group taken at edge 100 and an idle grant made in cycle 100 reach the issue queue at edge 101. If the grant goes first, the held lookup waits seven cycles and its result misses E10.
     - high
     - The RTL writes the held group's lanes before the bubble. A directed run of all-miss traffic met the case 72 times, with no wait over 6 and every result at E+10. The specification now states the order.
     - every bench run checks a latency of exactly 11 cycles, counted as for the row-data bus
   * - F2
     - A snapshot copies a counter whose registered carry has not yet reached its upper half, so 0x0000_FFFC plus four reads as 0.
     - medium
     - Already handled: the snapshot takes the upper half plus the pending carry. No bench run reaches a carry, which stays a gap of the bench.
     - not covered by a bench run
   * - F3
     - Rows at one every four cycles keep a beat for accumulator 0 always in the pipeline, so a window access that waits for the pipeline to empty never starts and the bus hangs.
     - medium
     - Already handled: an accumulator window access stops new beats for its macro from its request on, and a table access takes free cycles ahead of inserts and kicks. Directed runs measured 10 and 15 core cycles at worst, and the interface now states 15.
     - test=window (under lookup traffic); the gradient case is a gap of the bench
   * - F4
     - A table window write reads bucket b, an insert writes key K into b, and the window writes back the stale word, so K is lost.
     - medium
     - Already handled: no insert or kick write falls between a window's read and its write. A directed run met pending inserts in 24 of 24 window writes without loss.
     - not covered by a bench run
   * - F5
     - Centring ``bus_in`` alone moves the south channel's excess west, to 422 crossings against 437 tracks.
     - medium
     - The fetch lanes are split two on each side of ``bus_in``, and ``bus_out`` is put 414 bits west and 162 east, which brings every channel half to between 58% and 72% of its M4 and M6 tracks.
     - global route of the placed top
   * - F6
     - A credit pulse at the second edge after the release of ``core_rst_n`` meets core flops still in reset and is lost, while the interface said it counts.
     - low
     - The interface now says pulses count from the third edge, and a pulse on a lane holding eight credits is a controller error.
     - test=core_reset
   * - F7
     - The partition clock pins lie 108 um and 100 um from the die centre, so the H at the centre does not give equal wire.
     - low
     - The H is built from the middle between the two rows of partition pins (y = 215.5 um), not from the die centre, so both arms are 104 um. The stock tree used before it spread the top's registers over 660 ps (runs top_cts_1 and top_cts_2).
     - clock tree stage of ``ege_top`` (run record top_cts_3)
   * - F8
     - The trunk count used 250 lookup and 296 gradient link signals where the ports give 252 and 308.
     - low
     - The track budget of the specification is corrected to 1,484 signals.
     - the specification's track budget

The review also found a real fault outside its list: the clear sequence ended its hold on the first low ``clear_busy`` it saw, which held only while the link to the shards had no flop. The sequence now ends the hold only after every shard was seen busy and then idle, and a control run with one and three link flops passes.

Review of the shared M6 strip
-----------------------------

The change that shares an M6 strip along each partition's pin edge with the top was reviewed in the same way, from the requirements and the changed plan alone, with the strip 40 um wide at that time. The rows give each fault found and what became of it.

.. list-table:: findings on the shared strip
   :header-rows: 1
   :widths: 5 37 7 29 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The trials that chose the width changed the router's reserve and the width together, so they do not show which of the two helped, and no trial at a fixed reserve without the strip was made.
     - medium
     - The width now follows from S2, not from the trials. A trial at 24 um with 15% and with no reserve on M7 was made on one placement. A run without the strip at a fixed reserve was not made.
     - trials recorded in Matara-EGE specification, section Track budget
   * - S2
     - The table macros lie 25 to 41.7 um from the pin edge, inside a 40 um strip. Their obstructions take M1 to M4 and the strip takes M6, so no horizontal layer is left to the partition above them.
     - high
     - The strip is the 24 um link strip between the tables and the pin edge.
     - global route of the partition, no overflow
   * - S3
     - The partition's M6 pins lie in the strip, where the top's wires step out on M6 beside them.
     - medium
     - The partition's obstruction ends 0.4 um short of the outline. The M6 supply straps, which ran through the pins at the outline, now end at the core edge.
     - sign-off routing and LVS of both levels
   * - S4
     - The track budget table still counted 1,484 signals after the global route had measured 2,137 at one cut.
     - low
     - The specification now gives the measured count and the trials.
     - Matara-EGE specification, section Track budget
   * - S5
     - The south and middle channels, 12 um and 10 um, are not whole multiples of the M4 and M6 pitches, so the R0 and MX placements put the partitions' pins on different track offsets.
     - low
     - The fault showed at the top's pin access, which found no access point for ``clear_start`` of the two mirrored instances (DRT-0073), an M4 pin off the top's M4 tracks. Pins one pitch wider than a wire failed in every orientation. No one shift of the channels puts both M4 and M6 back on the grid, and the M6 pins were reached off their tracks, so the middle channel is 9.96 um and the north channel 20.04 um, which puts the mirrored partitions' M4 pins on the M4 tracks.
     - global route of ``ege_top`` (pin access)
   * - S6
     - Flat timing of the assembled top reads each level's SPEF on its own, so coupling between the top's M6 wires in the strip and the partition's wires below is in neither.
     - medium
     - Not closed. The partition's own M6 signal wires keep out of the strip (S7), which leaves only the coupling to its M5 wires and its straps unmodelled. M5 runs across M6 in its preferred direction, so that coupling is mostly at crossings, but no extraction of the merged layout exists to put a figure on it: each level's extraction reads the other level as an abstract. The boundary paths hold a margin that such coupling would have to exceed, since every path across a partition boundary met setup in release_5, the worst at +229.5 ps.
     - not covered; flat timing of release_5 for the margin
   * - S7
     - The abstract opens M6 over the strip by editing the written LEF, so a stray partition M6 wire in the strip would not show in the top's view.
     - medium
     - The partition's global and detailed router see an M6 obstruction over the strip, and the merged GDS of the top is checked by sign-off DRC and LVS, which see both levels' wires.
     - sign-off drc and lvs of ``ege_top``
   * - S8
     - Nets that step out over the partition are long, and antenna repair at the top is limited.
     - low
     - The kit has no antenna rules, so sign-off's antenna check does not apply.
     - not applicable
   * - S9
     - CI's check of routing layers holds the partition to M1 to M6 as a whole and does not see the strip.
     - low
     - Not closed in CI. CI takes the partition only through placement, where it has no wires, and the strip's M6 obstruction is made at the partition's global route, so the check has nothing in the strip to read. A stray partition M6 wire in the strip is caught later: the abstract stage keeps every partition M6 wire in the strip blocked in the top's view, and sign-off DRC and LVS of the top read the merged GDS with both levels' wires (S7). Closing it in CI needs the floorplan check to read the strip's width from the partition's routing settings and hold the placed partition's M6 pins to it.
     - sign-off DRC and LVS of ``ege_top`` (release_5), not CI

Review of the top's clock spine
-------------------------------

The top's clock spine and the copies of its clock gates at the leaves were reviewed in the same way, from the requirements and the changed clocking section alone. The review worked its cases from the plan's sizes with estimated cell delays, and did not see the constraints, views or runs.

.. list-table:: findings on the top's clock spine
   :header-rows: 1
   :widths: 5 37 7 29 22

   * - Finding
     - Fault
     - Severity
     - Resolution
     - Checked by
   * - K1
     - The delay chain gives the top's registers some 350 ps of latency, which would eat the output budgets.
     - high
     - Not a fault of this design: every port budget counts from the mean clock arrival of the top's registers (the constraints' reference pin), so the latency is common to both sides. For integration the latency is real: the integration notes give each clock's insertion delay at every corner and the register that the budgets count from (392 ps for ``core_clk`` at SS in release_5).
     - sign-off timing of ``ege_top``, ports; Matara-EGE integration notes, section Clocks
   * - K2
     - The partition's insertion delay is given twice, 276 ps and 235.3 ps.
     - high
     - The two are different measures: 276 ps is the sign-off run's mean latency with the driving cell at the clock port, 235.3 ps is the mean arrival in the views' own session, which has none. The spine balances against the second, which is what the top's timing reads. The specification now says so.
     - the specification's clocking section
   * - K3
     - The balance is set at the slow corner only; the chain and the partition's tree scale differently to the fast corner.
     - medium
     - Measured on the tree of release_4 (placement parasitics, one corner a session, ``scripts/spine_offset.tcl``): the spine's registers are 12.6 to 13.1 ps after the partitions' registers at the slow corner and 0.6 to 1.1 ps before them at the fast corner, so the balance moves by about 14 ps between the corners. Hold across the boundary at the fast corner rests on sign-off's fast-corner timing and flat timing; the release steps now measure the offset on the final top at both corners.
     - ``scripts/spine_offset.tcl`` in the release steps; sign-off timing at the fast corner; flat timing
   * - K4
     - On-chip variation acts on about 270 ps of clock that the two sides of a boundary path do not share.
     - medium
     - Accepted: the constraints derate by 0.95 and 1.05, and timing repair pads hold at the boundary and at the ports. Lowering the partition's insertion delay would cut the padding.
     - sign-off timing
   * - K5
     - Nothing balances the eight taps' trees against each other.
     - medium
     - Measured in a trial: every tap's mean lies within 10 ps of the others' (run record top_cts_3).
     - trial cts4 of run record top_cts_3
   * - K6
     - Registers behind a gate copy are later than ungated ones by the copy's delay, a hold risk between the two and in scan shift.
     - medium
     - Reopened. It was accepted at 30 to 60 ps, for hold repair to pad, but the padding is what fills the trunk (L1, L6). The runs measured the ungated ingress registers that capture the shard bits about 44 ps before the port budget's reference register, which sits behind a gate copy (run top_route_3), and the ungated port register of ``lane_valid[3]`` 28 ps after the reference register chosen in that run, at the fast corner (run record top_cts_4). The target is that the registers of one leaf group, gated or not, lie within about 15 ps of each other. On release_5's tree the registers behind a copy were 17.8 to 33.0 ps (mean 25.5 ps) later than the ungated registers of the same leaf net at SS and 11.2 to 19.6 ps at FF, and the worst spread within one leaf group was 38.2 ps; the source is the copy's own 22 to 29 ps, since the tree builder balances the copies' clock pins against the ungated registers. A trial step that gives each leaf net's ungated registers a matching buffer brought the worst spread to 15.2 ps (90th percentile 7.3 ps) and the hold buffers of the tree stage from 11,371 to 8,832, and setup after the tree from -51.5 to -35.7 ps on the fitted estimates (run record top_cts_6). It is not yet in the flow.
     - runs top_route_3 and top_cts_4 as evidence; clock arrival per leaf group on the tree stage's database
   * - K7
     - The enable nets grow after placement, when the copies are made.
     - medium
     - The tree stage runs electrical and timing repair after the copies, which buffers and times those nets.
     - clock tree stage of ``ege_top``
   * - K8
     - An equivalence check may not match many copies to one gate.
     - medium
     - Sign-off's equivalence treats clock gates as enables and accepts cloned gates.
     - sign-off equiv of ``ege_top``
   * - K9
     - With SE on scan_en or test_mode, the gates are open in capture and their enable logic is not tested.
     - medium
     - Left as planned: the architecture joins SE to scan_en or test_mode. The enables' stuck-at coverage is not measured.
     - not covered
   * - K10
     - With placement blockages lifted, clock cells could land in the channels.
     - medium
     - The blockages return before legalization, and the channels have no rows, so no cell can stay there; the placement check of each stage would fail.
     - legalization and placement check of the tree stage
   * - K11
     - The H arms are unequal (108 and 100 um).
     - low
     - The H's root is at the middle between the pin rows, not at the die centre, so the arms are equal.
     - clock tree stage log
   * - K12
     - Memories 35 ps ahead of the register mean may not keep 58 ps of hold from a gated launch.
     - low
     - The claim is the partition's sign-off hold result at every corner (run shard_signoff_4), not a rule; hold repair covers any miss.
     - sign-off timing of ``ege_shard``
   * - K13
     - The power of the gate copies is not estimated.
     - low
     - Measured on the first routed top: its 1,452 gate cells (the gates and their ICGx4 copies) draw 1.41 mW, 4.1% of the top's own 34.4 mW at sign-off's power corner, and the tree's 486 buffers 7.38 mW (21.4%) (sign-off run of run record top_route_3, summed by ``scripts/cell_power.py``). Accepted.
     - sign-off power of ``ege_top``


Faults found in the top's layout runs
-------------------------------------

The top's layout runs showed the faults below, which no review of the plan had found. Each row names the run that showed it. Some fixes are in the layout flow and others planned. None has yet been taken through a routed run, so every row stays open until a run shows the fault gone.

.. list-table:: faults shown by the layout runs
   :header-rows: 1
   :widths: 5 37 7 29 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The tree stage repairs hold to a margin of 15 ps under func timing with ``scan_en`` free. Of the 9,432 endpoints inside that margin after the tree, 9,006 are scan inputs, and only 828 of those are below 0 ps. The top of release_5 holds 11,629 hold buffers, all BUFx2, of its 73,756 placed cells (fillers, decaps and tap cells aside), about one in six. Sign-off's hold check already carries 8 ps of uncertainty and 5% OCV, so the margin is paid twice.
     - high
     - Open. In the flow: a hold margin of 10 ps after the tree and at global route, the step that release_5's global route to routed extraction showed for 95% of its worst hold endpoints (run record top_rc_2), with L2 removing most scan-input misses at their cause. The top through global route then held 5,948 hold buffers (run record top_grt_2). Not yet routed.
     - run record top_cts_4 (hold endpoints), release_5 (buffer count); hold buffer count of the tree stage and sign-off hold at the fast corner in both modes
   * - L2
     - The scan chains are stitched at placement, along a serpentine through columns, before the tree is built. Neighbours in a chain then sit on different taps and leaves, and the shift path between them, a wire with no logic, must cover the whole skew between two leaves. The 9,006 scan inputs of L1 are the ends of such paths.
     - medium
     - Open. In the flow: the spine's chains cut again after the tree by leaf driver (``restitch_by_leaf``). On release_5's placement the tree stage then added 2,481 hold buffers instead of 11,371, 1,200 of them on scan inputs, and the shift through all 21 chains passed (run record top_chains_1). Not yet routed.
     - run record top_cts_4; scan shift simulation of the placed and final netlists; hold in mode shift
   * - L3
     - The input budgets' minimum delay of 0 counts from the reference register's clock, but the port registers are clocked later. In the check of ``lane_valid[3]`` the capture clock arrives at 249.8 ps against the reference's 221.8 ps at the fast corner, about 28 ps after it, and the port path takes 31.7 ps. After the tree 313 input-port endpoints lay inside the hold margin, 300 of them on ``grad_data``, and 307 were below 0 ps. Their hold buffers stand at the north ports. The constraints follow the specification's minimum input delay of 0 and stay as they are.
     - medium
     - Open. A trial staged the port registers about 20 ps before the mean arrival (run record top_cts_6): the input ports' hold misses stayed (312, mean -10.7 ps), because the 5% derates on both clock paths take about 35 ps from every port path, and 29 port registers fell outside sign-off's 30 ps window. Not in the flow; the clock alone within the window does not close it.
     - run record top_cts_4; sign-off hold at the fast corner and port budgets of ``ege_top``
   * - L4
     - The estimate of the top's wires is not correlated with its routed extraction. Routed M5 and M7 carry 0.224 and 0.220 fF/um against the platform's 0.172 and 0.147, 30 and 50% more (run record top_rc_1), and the global route's critical-nets option sent the worst nets to exactly those layers. Global route read -19.8 ps, and release_5's routed top -118.4 ps before the ECO's swaps and -102.0 ps after.
     - high
     - Open. In the flow: the fitted capacitance of every layer that carries a tenth of the wire, from placement on (``flow/ege_top/layer_rc.tcl``), and global route without the critical-nets option (run record top_rc_2). The top through global route read -18.95 ps on them (run record top_grt_2). On the first routed build with the fit throughout (run record top_route_6), the estimate's mean difference over the worst setup endpoints is 9.5 ps (limit 10 ps), but the setup WNS differ by 15.7 ps (limit 15 ps), at the gate copies of ingress lane 0, so the check still fails.
     - run record top_rc_1, release_5; ``scripts/slack_correlation.py`` on the next routed top
   * - L5
     - The ingress cycle holds both the wire and the logic of the lookup path. The shard bits ``u_ingress.g_lane[*].shard`` are registered under the id pins, and ``g_issue[*].u_issue_queue.lk_hash`` lies about 280 um south, reached through the four-round Feistel network and the lane-to-queue select in the same cycle. Release_5 missed setup by 102.0 ps on 2,010 endpoints of this path, TNS -69.4 ns.
     - high
     - Open. The Feistel rounds and the whitening regrouped as a balanced XOR tree (same function), 16 XOR levels down to 13; a second shard register beside the hash was reviewed and withdrawn (section Review of a second shard register), and the issue queues held at the north end failed at placement (run record top_place_2). Earlier plan: the Feistel network and the select placed together at one end of the path, so that the 280 um are one buffered run on the upper layers with the fitted figures of L4, and not spread through the logic. Release_8 signed off this path at -6.5 ps on 3 endpoints (``g_lane[3].shard[0]`` to ``g_issue[1]``'s entry hash), the only setup miss left at the top; global route had read it met.
     - release_5 (sign-off setup of ``ege_top``, mode func, slow corner); release_8
   * - L6
     - A 20 x 20 um square at the north-east end of the trunk (x = 140 to 160 um, y = 400 to 420 um) held 343 um2 of cells in its 400 um2 after the tree, among them 731 BUFx2 hold buffers (53 um2) and 322 input buffers of the gradient ports (28 um2). The router's markers of release_5 sit there, the 13 shorts among them, and its late iterations ran on three cores or fewer. Freeing the platform's delay cells for hold repair alone took the square only to 329 um2 (run top_cts_5).
     - high
     - Open. With L1 and L2 the square held 349.7 um2 after release_6's global route (544 hold buffers, 335 input buffers), and that stage's worst path (-96.9 ps) ran through a detoured net there (run record release_6). The square's input and output buffers serve the pins that stand over the north-east partition (some 200 of ``grad_*`` and the 162 east pins of ``bus_out``), whose nearest rows are this corner's. A partial blockage at 50% during global placement took the square to 119.7 um2 at freeze and the tree to +0.8 ps, but global route then overflowed at the trunk's top corners (run record top_place_3). Left for a change of the pin plan (those pins within the trunk's span, at a denser pitch) or of the floorplan (port buffers under their pins in the north channel, which the plan keeps plain), each to be reviewed first. With useful skew (L9) the build of run record top_route_6 routed with no marker in the square, the square's density unchanged. The north-west corner has the same cause: the output buffers of the ``bus_out`` pins over ``u_shard1`` stand stacked at x = 115.3 to 115.6 um, y = 405 to 410 um, and release_7 and release_8 left their M2 markers against the partition's edge there (run record release_8). Release_10 left 1 marker of the north-west kind (``net22689`` at y = 408.85 um, from iteration 21 to the cap); at its placement the corner's westmost site column (x = 115.290 um) holds a stack of long-wire buffers (BUFx4f, BUFx6f) that carry result and fetch outputs north to their output buffers, with 155 um2 of cells in the 10 x 40 um strip at x = 115 to 125 um, y = 400 to 440 um (run record release_10). Release_12's two markers of that kind, kept in release_13, come from a via to M2 on the first M3 track beside the west partitions' east edge, whose M2 pad ends 13 nm from the partition's obstruction: an M2 keep-out over those pads did not stop the router (run record top_route_8), and a global route that gives a 1 um column beside that edge 0.6 of M2 and M3 routed release_12's tree with no violation at the flow's thread counts (run record top_grt_6, in the flow, not yet in a release; sign-off's routing check found no violation on a scratch build of it).
     - release_5 (router markers, cell area of the square); release_6 and top_place_3; sign-off routing and LVS of ``ege_top``
   * - L7
     - The routed ECO can only swap threshold voltages. Incremental detailed route at the top stops on DRT-1231 at pins that the change did not touch (``u_shard3/win_wdata[22]``, then ``[24]`` and ``[8]``, and in one trial a register's SE pin), so the ECO cannot size, buffer or move cells, and the last router markers cannot be cleared by an incremental route. The cause inside the router is not known.
     - medium
     - Open. In the flow: the ECO is run again when its incremental route stops on DRT-1231, with the wires of each failing pin's net taken up first (``flow/common/eco_retry.sh``, at most four attempts, tested in CI on stand-in commands); on run record top_route_6's ECO one such retry got past the error and routed on to 2 violations, unfinished. Sizing and buffering on the routed top stay out: the resizer stops on RSZ-0074 (global routes that reach 2 of 45 pins, 1 of 3 pins) at the first net it touches, also after a fresh global route, and without a global route open the swap crashes (run record top_eco_3). Planned: every change beyond swaps and hold buffers made before detailed route, through L4, L5 and L10. Taking up the wires of the 8 signal nets in release_7's 13 markers and routing again did not clear them: the first pass worked over the whole top (318 violations) and stopped on DRT-1231 at scan-enable pins of the result store (run record top_eco_3).
     - run records top_eco_1, top_eco_2 and top_eco_3
   * - L8
     - A release run takes longer than a working session. Release_5's ``make signoff`` took about six and a half hours, 3 h 25 min of it in the top's detailed route at 14 threads, whose iterations after the 15th served mostly the square of L6.
     - medium
     - Open. Planned: the detailed route shortened by clearing L6. The first routed top routed with no marker after 39 iterations in 53 minutes at 8 threads (run top_route_3). Release_6's detailed route reached 73 violations after 11 iterations, against release_5's 327 after 10, but its router took 41 GB in the twelfth iteration and was stopped by the kernel while trial runs shared the machine: a release run has the machine to itself from the top's detailed route on. The build of run record top_route_6 routed in 1 h 18 min at 10 threads (peak 34.7 GB), 8 markers left.
     - release_5 (stage times), run top_route_3, release_6
   * - L9
     - After the tree the worst setup paths end at registers clocked well before the registers that launch into them: the issue queues' ``lk_hash`` 79 ps before the ingress shard registers (run record top_grt_2), the result store's ``store_room`` 60 ps before ``fetch_pointer`` (run record top_grt_3). The tree builder balances registers against each other, not paths, and ignores ``set_clock_latency`` on pins.
     - medium
     - In the flow: useful skew after the tree (``flow/common/useful_skew.tcl``): such a register, with its leaf's neighbours, goes behind a buffer as far as its launched paths keep 30 ps and its hold 20 ps, port registers excepted. On release_6's placement the tree read -12.2 ps against -15.9 ps and global route -27.7 ps against -96.9 ps, for 309 more hold buffers on scan inputs (run record top_cts_7). Release_7, routed with it, signed off at -38.3 ps against release_5's -102.0 ps, but its clock check failed: a ``BUFx2_ASAP7_75t_R`` driving 16 registers left 185 clock pins over 60 ps at the typical corner (worst 79.0 ps). The buffer is now ``BUFx4_ASAP7_75t_R``: same tree WNS on the same placement, worst such pin 67.1 ps at SS against 123.9 ps; not yet routed (run record release_7).
     - run records top_cts_7 and release_7; setup and clock-pin slew of ``ege_top`` at sign-off
   * - L10
     - The specification places the admission logic and the ready outputs next to the id pins (Matara-EGE specification, section Admission), but the flow holds only the admission's ``lane_onehot`` registers there. Global placement puts the 378 cells of the logic by the room registers in the trunk's middle, so the ``id_ready`` paths cross the trunk twice. On run record top_route_6's routed top that was 244 ps of wire of the 570 ps that the output budget leaves, and ``id_ready[0]`` ended at -31.3 ps after the ECO's swaps, 65 ps under its global-route estimate; release_7's routed ``id_ready[0]`` met at +19.8 ps, so the crossing's cost changes from build to build.
     - medium
     - Open. Trial, not in the flow: the combinational fan-in of the ``id_ready`` ports held below those pins during global placement, as the ingress registers are. On release_7's floorplan the tree read -1.05 ps on the core clock against -12.22 ps and 1,284 hold buffers against 1,448, but global route read -20.24 ps (TNS -0.33 ns, the issue queues' ``hash[17]`` entries) against release_7's -18.74 ps (TNS -0.10 ns), with ``id_ready[0]`` at +6.7 ps and no crossing (run record top_ports_1). Not routed; left until a routed comparison.
     - run record top_ports_1; setup of ``ege_top`` at sign-off
   * - L11
     - The result store's leave decision and the fill that follows it ran in series in one cycle: ``fetch_pointer`` selects the window's four entries, the window decides how many leave, that count is added to the fill, and the fill is compared with each admission limit to give ``store_room``, which the admission reads at the north end. Release_7's worst paths were these, 26 cells from ``fetch_pointer[4]`` to ``store_room[7]`` with the capture register clocked 58 ps early, and useful skew could not delay ``store_room``, which launches the ``id_ready`` paths. The issue queues' ``room`` has the same shape, behind the group's arrival count.
     - medium
     - In the RTL, with no register and no function changed: the next fill, pointer, pending count and room are made for every possible leave count and picked by the window's leave bits, which form a prefix, and the leave test is written in flat form (commit 44062b5). Release_8 built it: global route +0.47 ps with no failing endpoint, against release_7's -18.74 ps, and the result store no longer among the worst paths. A second step makes the fill and room from the registers for every net change, and the issue queues' count and room for every arrival count, so that the late counts only select (commit 676b8d3, not yet in a release; trial placements at 4 threads did not separate it from placement noise). ``scripts/rtl_equiv.sh`` proves each step equal to the RTL before it, and fails on a changed compare or a dropped term.
     - release_8; ``scripts/rtl_equiv.sh`` against commits 99ee437 and 89be0be
   * - L12
     - The routed ECO read its extraction once, without naming a corner, while both corners were loaded. Its fast corner then did not time as sign-off does: in release_9 it read ``u_bus_station0.q[50]`` to ``u_bus_station1.q[50]`` at +10.86 ps of hold, repaired four other endpoints, and sign-off read the path at -3.10 ps.
     - high
     - The ECO, the re-route ECO and the final stage's report read the extraction for each corner by name. On release_9's route the ECO then read the path at -3.10 ps, as sign-off does, repaired five endpoints, and sign-off read hold at +0.79 ps on the result (trial top_eco_5). Not yet in a release.
     - release_9; trial top_eco_5
   * - L13
     - A scan-enable branch of 84 loads (83 clock-gate SE pins in ``g_issue[1]`` and the result store) hangs on one BUFx16f. Global route estimated 297.5 ps at its far pins, inside the limit but above the 256 ps that electrical repair aims at, and the repair left it; routed, 17 pins read 322 to 338 ps at FF in release_9's sign-off. The routed ECO can only change the driver's flavour.
     - medium
     - In the flow from commit 9155a46: right after the gate copies, the tree stage splits the SE loads of every net with more than 24 of them into clusters of at most 24 within 40 um, each behind a BUFx4 (``split_test_enables`` in ``flow/common/cts.tcl``). On release_10's placement it added 117 buffers on 8 nets; at global route no SE net kept more than 24 loads (release_10 without it: 24 such nets, the largest 99) and the worst SE pin slew on placement-estimated wires fell from 184.0 to 94.4 ps, with setup and hold met in the func mode (trial top_cts_8). Not yet routed or in a release.
     - release_9; trial top_cts_8
   * - L14
     - Port registers' clock arrival: in release_9, 9 of 2,154 port registers of ``core_clk`` stood more than 50 ps from the mean at SS, the worst ``g_issue[2].u_issue_queue.room[2]`` 62.0 ps early. Release_8 had 42.7 ps. Flat timing at FF also missed shift-mode hold by 13.02 ps at ``fetch_credit[2]``'s port register.
     - medium
     - Traced on release_10's tree, which equals release_9's: the early port registers are ungated and hang directly on the spine's tap trees, while most registers sit behind a clock-gate copy or the buffers of useful skew, which raise the mean; ``room[2]`` read 47.0 ps early after the tree and 62.0 ps routed. In the flow: a step after useful skew puts port registers more than 35 ps early at SS behind a BUFx4 per leaf net, up to three rounds (``flow/common/port_window.tcl``); on release_10's tree it added 53 buffers and left no port register more than 40 ps from the mean at either corner (trial top_cts_9). Not yet routed or in a release. The flat-timing hold miss at ``fetch_credit[2]`` (-13.02 ps in release_9, -5.95 ps in release_10 at FF in mode shift) is traced to the reference: flat timing counts the partitions' registers in the mean arrival, and they sit 13.5 to 22.2 ps before the spine's at FF in release_10, so its reference is earlier than the top's sign-off reference; not yet fixed.
     - release_9; trial top_cts_9

Review of a second shard register
---------------------------------

To take the flight of the shard bits out of the ingress cycle, a change proposed a second register of each lane's shard bits, held inverted so that synthesis keeps it apart, feeding only the lane's hash unit and placed beside it in the middle of the trunk, while the first copy stayed under the id pins for the issue select. The change was reviewed from the requirements and the changed specification and RTL alone. A 5,000-cycle simulation of the ingress alone found both copies equal on every one of 19,996 lane-cycles after the first take, and the cases below were worked through. The change was withdrawn, and the RTL keeps one shard register per lane.

.. list-table::
   :header-rows: 1
   :widths: 6 44 10 40

   * - id
     - case
     - severity
     - outcome
   * - T1
     - The copy beside the hash takes its input from the 43- and 42-input XOR trees at the pins, so the 235 ps flight moves into the cycle before E0, whose internal budget the trees already use. In release_5 the id bits to the shard registers under the pins met by about 15 ps, and the plain id bits to ``x``, whose registers sit in the middle of the trunk, missed by 13.1 ps.
     - blocking
     - Confirmed on release_5's extraction. Change withdrawn (run record top_place_2).
   * - T2
     - The issue select keeps the full flight from the copy under the pins: ``arrive``, the rank, the bank multiplexer and the room chain. In release_5 these paths missed too (``room`` -12.1 ps, ``count`` -23.3 ps, the entries' gate-copy enables -58.6 ps).
     - must fix
     - Confirmed; the second copy would not have fixed them. Withdrawn with T1.
   * - T3
     - The specification text of the change contradicted the floorplan section (hash units placed at the north end against the middle) and gave the 500 ps input delay as the internal budget.
     - must fix
     - Withdrawn with T1.
   * - T4
     - After power-up or a scan load the copies differ until the lane's next take. Harmless, since every user qualifies them with the reset ``lane_valid``.
     - minor
     - Withdrawn with T1.
   * - T5
     - A mutant that drops the inversion keeps the hash a bijection for each shard, so only bucket and tag placement change, and a testbench that checks slots alone would not see it.
     - minor
     - Withdrawn with T1.

What went in instead changes no register and no function. The four Feistel rounds and the shard whitening were written as one XOR chain each, four levels a round on the ingress path. They are now grouped as a balanced tree, three levels a round and one for the whitening. A SAT miter of the two ``hash_finish`` functions over all 64 inputs proves them equal, and the testbench runs pass unchanged. A trial that held the issue queues at the north end, so that the flight would fall in the issue register's cycle to the partitions, cost the gradient inputs 80 ps at placement and was taken out (run record top_place_2).


Faults found in the port counts
-------------------------------

A comparison of the lookup latency with the row-data bus's count of its three cycles found the fault below, which no review of the plan had found.

.. list-table:: findings in the port counts
   :header-rows: 1
   :widths: 5 37 7 29 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The lookup latency was counted from the edge that takes the ID to the edge that loads ``res_*``, and the row-data bus from the cycle of ``bus_in`` to the cycle of ``bus_out``. Counted as the bus is, an ID taken in cycle t has its result in cycle t + 11, against at most 10 in the requirements.
     - high
     - None, so the latency is listed as a miss at 11 cycles. It is set by the longest wait in an issue queue, 6 cycles. The admission constant 7 bounds the wait at 5 and gives 10 cycles with every path kept, but test=workload then takes 3.151 lookups a cycle on a pool of 128 IDs a shard (the model 3.154) against 3.2 (run record latency_1). Merging the hash into the issue register's cycle would put the hash cycle, which signed off at -6.5 ps in release_8 (L5), in front of the link's 207.8 ps in the spine and 402.5 ps in the partition at placement (Matara-EGE partition timing budgets). Driving ``res_*`` from the shard's result flop at the longest wait would add the partition's 199.5 ps and the spine's 469.0 ps to the port's 400 ps of external delay, 1,068 ps before the wire to the north edge. The result flop itself ends the macro read cycle of the hardened partition, which the tag compare fills.
     - every bench run (latency of exactly 11 cycles), test=workload, ``model/test_model.py`` (latency and balanced rate)
