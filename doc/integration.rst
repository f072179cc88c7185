Integration notes
=================

``ege_top`` is one Matara-EGE engine, a hard macro in ASAP7 that serves a quarter of an HBM3E stack. Its outline is at present 274.644 x 439.440 um, as derived in Matara-EGE specification, section Floorplan. The chip places sixteen of them, four per stack. Each engine connects to the dense tensor cores on its north edge, to the HBM controller on its south edge and to the AHB-Lite fabric on its east edge. Every port and register is defined in Matara-EGE ports and registers.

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

The north pins are placed at a step of 0.128 um on M5 and M7, with the ID lanes over the trunk at the die centre, the result lanes to their west, the gradient lanes to their east, and ``bus_out`` at the outer positions, 414 bits west and 162 east. On the south edge ``core_clk`` sits at the die centre with ``core_rst_n`` beside it, ``bus_in`` is split on both sides of them, the fetch lanes 0 and 1 run west and 2 and 3 east, and the test ports lie at the east end. Matara-EGE pin plan gives every group's span. The AHB-Lite pins, ``hclk`` and ``hresetn`` are placed at mid-height on the east edge at a step of 0.096 um on M4 and M6.

.. list-table:: port budgets, mode func, from the mean clock arrival
   :header-rows: 1

   * - ports
     - external delay
   * - ``id_valid``, ``id_data``, ``grad_valid``, ``grad_data``
     - 500 ps input
   * - ``id_ready``, ``grad_ready``
     - 400 ps output
   * - ``res_valid``, ``res_data``
     - 400 ps output
   * - ``fetch_valid``, ``fetch_data``
     - 450 ps output
   * - ``fetch_credit``
     - 450 ps input
   * - ``bus_in``, ``bus_out``
     - 350 ps input, 350 ps output
   * - AHB-Lite inputs and ``hresetn``
     - 1,000 ps input
   * - AHB-Lite outputs
     - 1,000 ps output

``id_ready`` is formed from registered state only and does not depend on ``id_valid`` in the same cycle. The sender may therefore compute ``id_valid`` from ``id_ready``.

Clocks
------

.. list-table:: clocks
   :header-rows: 1

   * - pin
     - edge of the die
     - frequency
     - active edge
   * - ``core_clk``
     - south, at the die centre
     - 1.0 GHz, 100 MHz in scan shift
     - rising
   * - ``hclk``
     - east, at mid-height
     - 500 MHz, 100 MHz in scan shift
     - rising

The two clocks are asynchronous to each other, and all crossings are inside the engine. Every port of the core domain is sampled and launched on the rising edge of ``core_clk``, and the AHB-Lite ports on the rising edge of ``hclk``. The row-data bus and the fetch lanes belong to ``core_clk``, so the HBM controller and the tensor cores must drive and sample them synchronously to ``core_clk``.

Resets
------

``core_rst_n`` resets the core domain. It may be asserted asynchronously, and it is released inside the engine through a two-flop synchronizer. It must stay asserted for at least 16 ``core_clk`` cycles and at least 8 ``hclk`` cycles. After the release the engine clears its tables, which takes about 260 cycles, and ``id_ready`` and ``grad_ready`` stay low until that ends.

``hresetn`` resets the fabric domain. It must be released synchronously to ``hclk``, as AHB-Lite requires, and stay asserted for at least 2 ``hclk`` cycles. A transfer in the first cycle after its release is taken.

Either reset may be asserted alone, and the other domain keeps running. At power-up both are asserted together. In ``test_mode`` the ``core_rst_n`` pin drives the core reset directly. The outcome of each reset is given in Matara-EGE ports and registers, section Resets.

Fetch credits
-------------

Each fetch lane starts with FETCH_CREDITS = 8 credits after a core reset. Each request sent takes one, and a one-cycle pulse on ``fetch_credit[k]`` returns one to lane k. The controller must hold 8 request buffers per lane and never return more credits than it received requests.

The controller's credit side must be reset by the same ``core_rst_n``. Pulses while ``core_rst_n`` is asserted, and at the first two edges after its release, may be lost. From the third edge after the release on, each pulse is counted. A controller that returns credits for requests taken before the reset would leave a lane with more than eight.

The engine sustains one request per lane and cycle when the controller pulses the credit in the cycle after it samples the request. A slower credit return lowers the fetch rate, and the result store then fills and stops admission.

Row-data bus
------------

``bus_out`` equals ``bus_in`` delayed by exactly three ``core_clk`` cycles. The 576 bits pass three pipeline stations inside the engine, at the south channel, the die centre and the north channel. The stations have no reset and no enable, so data keeps flowing through both resets, a clear and scan shift, and the bus carries no valid of its own.

Scan
----

The engine has 21 scan chains. ``scan_en`` = 1 selects shift, and ``test_mode`` = 1 opens the clock gates and gives the core reset to the ``core_rst_n`` pin. Both clocks shift at 100 MHz.

.. list-table:: scan chains
   :header-rows: 1

   * - chains
     - clock
     - location
   * - 0 to 3
     - ``core_clk``
     - spine
   * - 4
     - ``hclk``
     - spine register block
   * - 5 + 4s to 8 + 4s
     - ``core_clk``
     - partition ``u_shard<s>``, s = 0 to 3

The scan flops (``SDFHx*``) have only a QN output, so the data inverts at every stage of a chain. Test patterns must take the inversion into account. The chains are stitched after placement, and the spine's five are cut again after the clock tree by leaf driver, so their lengths and order follow the layout and must be taken from the final netlist. In the placement of commit 6a76e76 the four core chains of the spine hold 3,634, 3,634, 3,634 and 3,632 flops, the fabric chain 282, and each partition's four chains 831, 831, 831 and 829, which each of the sixteen partition chains at the top's ports carries as well. A gate-level shift through all 21 chains of that netlist returned every pattern (run record Flat timing and gate simulations of the placed levels).

Power
-----

The engine has one supply pair, VDD and VSS, taken from straps on M8 and M9 that run over the whole die, 1.6 um wide at a pitch of 10 um for each pair. The chip's bumps must feed these straps at least as densely as a 40 um array with VDD and VSS alternating, which is the feed that the engine's drop analysis assumes. The engine routes its signals on M1 to M7.

The static IR drop limit of 3% per rail is shared inside the engine as 2.0% for the top level and 1.0% for each partition. The drop in the chip's grid above M8 and M9 comes on top. Each of the 24 memory macros is taken at 5 mW at full activity, which is an estimate.

Hand-off views
--------------

The Makefile will build these views of ``ege_top`` from the routed database:

* GDS of the layout
* LEF abstract with pins and obstructions
* Liberty timing models at the slow and fast corners
* gate-level Verilog netlist
* SPEF with the extracted parasitics
* SDC for modes func and shift
