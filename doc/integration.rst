Matara-EGE integration notes
============================

``ege_top`` is one Matara-EGE engine, a hard macro in ASAP7 that serves a quarter of an HBM3E stack. Its outline is 274.644 x 439.440 um, as derived in Matara-EGE specification, section Floorplan. The chip places sixteen of them, four per stack. Each engine connects to the dense tensor cores on its north edge, to the HBM controller on its south edge and to the AHB-Lite fabric on its east edge. Every port and register is defined in Matara-EGE ports and registers.

The figures below come from run release_7, the release build of commit c55a3ea, and each names the part of that run it was read from: its sign-off runs (``runs/signoff.csv`` and the reports beside them), its own scripts (run record release_7), or the hand-off views written from its databases. ``scripts/integration_figures.py`` prints every one of them with the file it was read from, given a release build folder and the console log of its ``make signoff``, and stops with an error when a file or a value is missing. The notes are brought to a later build by running it again on that build.

Release_7's top did not sign off. Its sign-off ended with setup at -38.3 ps on 8 endpoints inside the spine, all from ``u_result_store.fetch_pointer`` to ``u_result_store.store_room``. It also found 35 pins over the slew limit at SS, a clock-pin slew of 79.0 ps at TT on 185 pins against the limit of 60 ps, and 13 metal-spacing markers left by detailed route. LVS found no short and no open, and DRC, hold (+3.6 ps at FF), the static IR drop, power, the goals and the lock passed. Sign-off still reported LVS as failed, only because its pending row for release_5's shorts matched nothing. The README's status lists the open items, and every view of release_7 carries them.

Ports
-----

.. list-table:: ports by interface
   :header-rows: 1
   :widths: 20 10 40 30

   * - interface
     - edge
     - ports
     - definition
   * - ID ingress
     - north
     - ``id_valid``, ``id_data``, ``id_ready``
     - Matara-EGE ports and registers, section Lookup
   * - slot results
     - north
     - ``res_valid``, ``res_data``
     - section Lookup
   * - gradients
     - north
     - ``grad_valid``, ``grad_data``, ``grad_ready``
     - section Gradients
   * - row fetch
     - south
     - ``fetch_valid``, ``fetch_data``, ``fetch_credit``
     - section Fetch requests
   * - row-data bus
     - south in, north out
     - ``bus_in``, ``bus_out``
     - section Row-data bus
   * - AHB-Lite slave
     - east
     - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready``, ``hrdata``, ``hreadyout``, ``hresp``
     - section Registers
   * - clocks and resets
     - south, east
     - ``core_clk``, ``core_rst_n``, ``hclk``, ``hresetn``
     - section Top-level ports
   * - test
     - south
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - section Top-level ports

The layer and position of every pin are given in Matara-EGE pin plan. In short, the lanes and ``bus_out`` leave on the north edge on M5 and M7, ``core_clk`` and ``core_rst_n`` sit at the middle of the south edge with ``bus_in`` and the fetch lanes beside them and the test ports at its east end, and the AHB-Lite pins, ``hclk`` and ``hresetn`` lie at mid-height on the east edge on M4 and M6.

The external delays that the engine is closed against are set for each mode in its constraints, and the views' SDC repeats them with their reasons (section Hand-off views). In mode func they are:

.. list-table:: port budgets, mode func
   :header-rows: 1

   * - ports
     - external delay
   * - ``id_valid``, ``id_data``, ``grad_valid``, ``grad_data``
     - 500 ps input
   * - ``id_ready``, ``grad_ready``, ``res_valid``, ``res_data``
     - 400 ps output
   * - ``fetch_valid``, ``fetch_data``
     - 450 ps output
   * - ``fetch_credit``
     - 450 ps input
   * - ``bus_in``, ``bus_out``
     - 350 ps input, 350 ps output
   * - AHB-Lite inputs and ``hresetn``
     - 1,000 ps input, from ``hclk``
   * - AHB-Lite outputs
     - 1,000 ps output, from ``hclk``
   * - ``scan_in``, ``scan_out``
     - 300 ps, idle in this mode

Each delay counts from the reference arrival of its clock (section Clocks), with a ``BUFx4_ASAP7_75t_R`` driving every input and 4 fF on every output. In mode shift every port carries 2,000 ps of the 10 ns period. The partition's own budgets are derived in Matara-EGE specification, section Timing budgets between the levels, and measured in Matara-EGE partition timing budgets.

``id_ready`` is formed from registered state only and does not depend on ``id_valid`` in the same cycle. The sender may therefore compute ``id_valid`` from ``id_ready``.

Clocks
------

.. list-table:: clocks
   :header-rows: 1

   * - pin
     - edge of the die
     - mode func
     - mode shift
     - active edge
   * - ``core_clk``
     - south, at the die centre
     - 1.0 GHz
     - 100 MHz
     - rising
   * - ``hclk``
     - east, at mid-height
     - 500 MHz
     - 100 MHz
     - rising

The two clocks are asynchronous to each other, and all crossings are inside the engine. The row-data bus and the fetch lanes belong to ``core_clk``, so the HBM controller and the tensor cores must drive and sample them synchronously to ``core_clk``.

The engine's registers see each clock well after its pin. The port budgets count from the mean clock arrival at the registers of the clock's domain, the reference arrival, so this latency is not part of any budget, and the chip must account for it: the chip's flops that drive and sample the engine's ports must be clocked with the same latency, or the difference is taken from the budgets. An output that the engine launches at the reference arrival and that uses its whole 400 ps budget, for instance, reaches the pin at the reference arrival plus 600 ps, which at the slow corner of release_7 is 1,027 ps after the edge at ``core_clk``.

.. list-table:: insertion delay from the clock pin to the registers, release_7
   :header-rows: 1

   * - clock
     - corner
     - reference arrival (mean)
     - mean in the views
     - shortest tree path
     - longest tree path
   * - ``core_clk``
     - slow
     - 427.1 ps
     - 415.8 ps
     - 205.9 ps
     - 495.1 ps
   * - ``core_clk``
     - typical
     - 340.7 ps
     - 333.5 ps
     - 171.8 ps
     - 390.8 ps
   * - ``core_clk``
     - fast
     - 296.4 ps
     - 291.3 ps
     - 154.1 ps
     - 336.2 ps
   * - ``hclk``
     - slow
     - 136.9 ps
     - 105.7 ps
     - 77.9 ps
     - 120.9 ps
   * - ``hclk``
     - typical
     - 101.2 ps
     - 84.0 ps
     - 63.2 ps
     - 95.7 ps
   * - ``hclk``
     - fast
     - 83.1 ps
     - 72.1 ps
     - 54.9 ps
     - 82.1 ps

The reference arrivals are those of the sign-off runs of release_7 (``clock_arrival`` in their reports), with a ``BUFx4_ASAP7_75t_R`` driving the clock pin and sign-off's extraction. The views are written with an ideal transition at the clock pin, and their own mean arrivals are the ``.insertion`` files of release_7's views. The driving cell accounts for most of the difference on ``hclk``, whose pin carries a larger load. The shortest and longest paths are the minimum and maximum clock tree paths of the rising edge in the Liberty views written from release_7, with 5% OCV. They are what a timer adds to the views' arcs, so the views must be read with the clock propagated (with an ideal clock OpenSTA takes the tree paths off the clock-to-output arcs). The four partitions' clock pins lie within 13.7 ps of their mean at SS and 13.1 ps at FF (target check of release_7), and the partitions' registers sit 27 to 55 ps before the spine's registers at SS and 5 to 31 ps before them at FF (spine offset step of release_7). The views' SDC names the register whose clock pin is the reference in each mode (in mode func of release_7 ``u_grad_dispatch.g_shard[0].u_grad_queue.g_entry[3].value[0]$_DFF_P_/CLK`` for ``core_clk`` and ``u_control.u_ahb_regs.clear_seed[30]$_DFF_P_/CLK`` for ``hclk``).

In mode shift, where ``test_mode`` opens the clock gates, the reference arrivals fall to 390.3, 313.6 and 274.7 ps on ``core_clk`` and 114.1, 84.3 and 69.4 ps on ``hclk`` at the slow, typical and fast corners (views' SDC of release_7).

The clock pins were timed with a ``BUFx4_ASAP7_75t_R`` driving them, which gives a transition of 23.8 ps at ``core_clk`` and 73.4 ps at ``hclk`` at the slow corner (views' SDC of release_7). The pin capacitance is 3.6 fF on ``core_clk`` and 15.9 fF on ``hclk``, in the slow Liberty view of release_7. A slower transition at the pin delays the whole tree, which the views do not cover. Inside the engine sign-off holds the clock-pin slew to 60 ps at the typical corner. Release_7 misses that limit: it read 79.0 ps, and 185 of the 14,818 register clock pins are over 60 ps, the worst behind one of the leaf buffers that useful skew adds (run record release_7).

Resets
------

Either reset may be asserted alone, and the other domain keeps running. At power-up both are asserted together. The outcome of each reset in every port and register is given in Matara-EGE ports and registers, section Resets.

.. list-table:: reset of one domain alone
   :header-rows: 1
   :widths: 14 18 38 30

   * - reset
     - held for at least
     - effect
     - release to the first accepted transfer
   * - ``core_rst_n``
     - 16 ``core_clk`` and 8 ``hclk`` cycles
     - ``id_ready`` and ``grad_ready`` fall at once; lookups, results, fetches, gradients, counters and flags are dropped; fetch credits return to eight; the AHB-Lite side answers accesses that cross to the core with ERROR; the tables are cleared after the release
     - both ready outputs rise after ``core_clk`` edge 263, and a waiting ID and gradient are taken at edge 264, after power-up and after a reset in mid-traffic alike (the first edge after the release counts as 1)
   * - ``hresetn``
     - 2 ``hclk`` cycles
     - the register block returns to its reset values; the core keeps running with the configuration of the last clear
     - none: a NONSEQ transfer in the first ``hclk`` cycle after the release is taken without a wait state

``core_rst_n`` may be asserted asynchronously and is released inside the engine through a two-flop synchronizer, after which the engine walks all 256 addresses of its 24 memories. ``hresetn`` must be released synchronously to ``hclk``, as AHB-Lite requires. In ``test_mode`` the ``core_rst_n`` pin drives the core reset directly. The edge counts come from the testbench runs ``core_reset`` and ``fabric_reset`` inside the top's sign-off run of release_7.

Credits
-------

Each fetch lane starts with FETCH_CREDITS = 8 credits after a core reset. Each request sent takes one, and a one-cycle pulse on ``fetch_credit[k]`` returns one to lane k. The controller must hold 8 request buffers per lane and never return more credits than it received requests.

The controller's credit side must be reset by the same ``core_rst_n``. Pulses while ``core_rst_n`` is asserted, and at the first two ``core_clk`` edges after its release, may be lost. From the third edge after the release on, each pulse is counted. A controller that returns credits for requests taken before the reset would leave a lane with more than eight.

The engine sustains one request per lane and cycle when the controller pulses the credit in the cycle after it samples the request. A slower credit return lowers the fetch rate, and the result store then fills and stops admission.

The gradient links run inside the engine, from the spine to each partition, with GRAD_CREDITS = 8 credits each. Both ends are reset by the same synchronized core reset in the same cycle, so every link restarts empty with eight credits, and a credit on its way at the reset is dropped with the beat it returned. The gradient ports of the engine carry no credits, and ``grad_ready`` is low while ``core_rst_n`` is asserted and until the walk after its release has ended.

Row-data bus
------------

``bus_out`` equals ``bus_in`` delayed by exactly three ``core_clk`` cycles. The 576 bits pass three pipeline stations inside the engine, at the south channel, the die centre and the north channel. The stations have no reset and no enable, so data keeps flowing through both resets, a clear and scan shift, and the bus carries no valid of its own.

Scan
----

The engine has 21 scan chains, stitched after placement. Chain n runs from ``scan_in[n]`` to ``scan_out[n]``, and all 42 ports lie at the east end of the south edge. Both clocks shift at 100 MHz.

.. list-table:: scan chains of release_7
   :header-rows: 1

   * - chains
     - clock
     - location
     - flops per chain
     - data out
   * - 0 to 3
     - ``core_clk``
     - spine
     - 3,634, 3,634, 3,634, 3,632
     - as shifted in
   * - 4
     - ``hclk``
     - spine register block
     - 282
     - as shifted in
   * - 5 + 4s to 8 + 4s
     - ``core_clk``
     - partition ``u_shard<s>``, s = 0 to 3
     - 831, 831, 831, 829
     - inverted

The scan flops (``SDFHx*``) have only a QN output, so the data inverts at every stage, and a chain returns its data inverted when it holds an odd number of inversions. The chains are stitched after placement, and the spine's five are cut again after the clock tree by leaf driver, so their order follows the layout and must be taken from the final netlist. The lengths and inversions are those that the gate-level shift through all 21 chains of release_7's final netlists found (scan shift step of release_7).

.. list-table:: modes
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - func
     - 0
     - 0
     - ``core_clk`` 1.0 GHz, ``hclk`` 500 MHz
   * - shift
     - 1
     - 1
     - both 100 MHz

``test_mode`` = 1 opens every clock gate and hands the core reset to the ``core_rst_n`` pin. Only these two modes are constrained and signed off. A capture cycle with ``scan_en`` = 0 and ``test_mode`` = 1 lies outside both, and its timing has not been checked.

Power
-----

The engine has one supply pair, VDD and VSS. Its grid ends in straps on M8 and M9 over the whole die, 1.6 um wide, one strap of each rail every 5 um, each VSS strap 2 um before the VDD strap of its pair. The M8 straps run east to west across the whole width, VSS centred at y = 4 + 5k um and VDD at y = 6 + 5k um for k = 0 to 86. The M9 straps run south to north, VSS from y = 3.2 um to 434.8 um centred at x = 4 + 5k um and VDD from y = 5.2 um to 436.8 um centred at x = 6 + 5k um, for k = 0 to 53. The positions are read from the LEF view written from release_7, whose supply pins are these straps. The engine routes its signals on M1 to M7.

The chip's grid must connect to the M9 straps from above, over the whole die, at least as densely as a 40 um array of 16 um bumps with VDD and VSS alternating. That is the feed that the sign-off drop analysis of the top assumes (its feed points are written by ``make power-sources``). Feeding the straps only at the die edge is not covered.

.. list-table:: power and current at the workload's activity, release_7
   :header-rows: 1

   * - part
     - power
     - current per rail at 0.70 V
   * - ``ege_top`` in all
     - 247.8 mW
     - 354 mA
   * - each of the four ``ege_shard``
     - 52.7 mW
     - 75.3 mA
   * - spine cells
     - 36.9 mW
     - 52.8 mA

The figures are those of the sign-off power check of release_7, at the typical corner with the activity of the testbench's workload run. Each partition's power includes its six memories at 7.85 mW each, of which 5 mW is the assumed macro power.

The static IR drop limit of 3% per rail is shared inside the engine as 2.0% for the top level and 1.0% for each partition, since the two drops add. The drop in the chip's grid above M9 comes on top of the engine's.

.. list-table:: static IR drop, release_7
   :header-rows: 1

   * - level
     - limit
     - VDD
     - VSS
   * - top, from its M9 straps
     - 2.0%
     - 1.43% (10.04 mV)
     - 1.31% (9.15 mV)
   * - partition, from its M6 pins
     - 1.0%
     - 0.27% (1.91 mV)
     - 0.27% (1.89 mV)
   * - sum
     - 3%
     - 1.71%
     - 1.58%

The drops are sign-off's IR checks of release_7 at 0.70 V, and the sums are the target check of release_7.

Estimates
---------

These figures and views rest on estimates, and each of them changes when the estimate is replaced:

* The memory ``fakeram_256x128`` has one timing view, at the typical corner, which every corner uses with a 10% derate (0.90 early, 1.10 late). Every timing figure of a path through a memory, and the partitions' and the top's slow and fast Liberty views, are therefore estimates.
* Each memory is taken at 5 mW at full activity on top of its view's own power, so the power, the currents and the IR drops above are estimates.
* The kit's memory has no layout. The GDS keeps an empty cell ``fakeram_256x128`` in each of the 24 places, for the memory's own layout to replace, and DRC and LVS treat it as a black box.
* The kit has one extraction rule set, so the SS, TT and FF SPEF files hold the same parasitics.
* The top's timing, in sign-off and in its Liberty views, sees each partition through the partition's Liberty view. Flat timing of release_7, with both netlists and both extractions, met every path across a partition boundary in both modes at both corners. It missed setup by 38.29 ps on the spine's path from ``u_result_store.fetch_pointer`` to ``u_result_store.store_room``, and hold from ``bus_in`` to ``u_bus_station0`` by 8.64 ps at SS and 10.71 ps at FF in mode shift and by 0.25 ps at FF in mode func. Sign-off's timing of release_7, with the partitions' Liberty views, met hold on those paths.
* The drop analysis assumes the chip's feed described under Power.

Hand-off views
--------------

``make views`` writes the views of ``ege_top`` and of ``ege_shard`` from the final databases of a release build into ``build/views/``, and ``make signoff`` ends with it. Its ``MANIFEST`` names the commit and the run of every file. The views are not kept in the repository. The ``MANIFEST`` of release_7 gives the run as ``unnamed`` and the commit as c55a3ea with ``+changes``, because sign-off's record had written ``runs/signoff.csv`` in the checkout before the views were written.

.. list-table:: views of each level (LEVEL is ege_top or ege_shard)
   :header-rows: 1
   :widths: 30 70

   * - file
     - content
   * - ``LEVEL.gds``
     - the layout; the top's holds the partition's layout and the memories' empty cells
   * - ``LEVEL.lef``
     - abstract with the signal pins, the obstructions and the supply pins; the top's obstructions cover the outline on M1 to M7 and its supply pins are its M8 and M9 straps, and the partition's supply pins lie on M6, where its obstruction leaves the strip at its pin edge to the top's wiring
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing at SS 0.63 V 100 C, TT 0.70 V 25 C and FF 0.77 V 0 C
   * - ``LEVEL_slow.insertion`` and the others
     - the registers' mean clock arrival in that Liberty view, in ps
   * - ``LEVEL.v``
     - the final netlist
   * - ``LEVEL_power.v``
     - the final netlist with supply pins on every cell, for LVS at chip level
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - sign-off's extraction, one file for each corner that sign-off times
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the constraints of each mode
   * - ``MANIFEST``
     - every file with its size, run and commit

The Liberty views are written from the routed database with its own extraction and the propagated clock tree, so every arc counts from the pin and the clock pins carry the insertion delay as clock tree paths. Each corner is written in a session of its own, since with several corners loaded the fast view took the slow clock-to-output. The constraints are read without the driving cell, so that the arcs are the engine's own, and with ``scan_en`` and ``test_mode`` free, so that one view holds the arcs of both modes. The top's views time the partitions by the partition's views of the same corner.

The SDC files are the project's constraints as sign-off reads them, evaluated on the routed database at all three corners and written back as plain commands, in their order and with their comments, so that every exception keeps its reason. Each names the register whose clock pin is the reference of its clock's budgets, the one nearest the mean arrival at every corner, and gives the mean arrivals in a comment.
