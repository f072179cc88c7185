Top clock tree, first runs
==========================

The first clock tree of the top (run top_cts_1, stock ``clock_tree_synthesis`` with the partitions as macro sinks whose views carry their insertion delay) stopped in legalization, because tree buffers landed over the partitions, which have no rows (DPL-0036 on 65 buffers). With ``-obstruction_aware`` and a displacement of up to 1,200 sites the tree was legal, but its timing was not:

::

   [INFO CTS-0011]  Clock net "core_clk" for macros has 212 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 2530 sinks.
   [INFO CTS-0036]  inserted 263 delay buffers
   network latency  314.97 min  1032.92 max   skew 717.95
   repair_timing -setup, first line: WNS -505.910 ps, 7552 violating endpoints

The builder takes the 208 clock gates and the four partitions as macro sinks and balances their tree against the registers' with delay buffers. Leaving the partitions off the tree and hanging them on it afterwards (as the partition does with its memories) changed nothing: 246 delay buffers, 350 to 1,077 ps. With ``-no_insertion_delay`` no delay buffers were added, and the registers still spread from 218 to 884 ps (run top_cts_2). A path to the latest register shows where the time goes:

::

   core_clk (in)                                       511.82
   three long-wire buffers, then the tree's root       651.84
   six levels of H-tree and two long-wire buffers      961.34
   clkbuf_leaf_140_core_clk/Y (BUFx8)                 1001.50
   ...u_grad_queue.g_entry[4].u_clock_gate.u_icg/GCLK (ICGx1)   slew 222.18   delay 177.78   1179.29
   gated subtree, four buffers                         1350.23
   value[4]$_DFF_P_/CLK                                slew 118.37          1389.12

(times from the ideal edge at 500 ps). Two causes stand out. The clock gates are ICGx1 cells placed beside their enable logic, far from the registers they clock, so each drives a long wire to its subtree's root at 222 ps of slew. And the tree from the south pin to the north end of a 439 um die has some 450 ps of buffers and long-wire repeaters.

For the first full pass the top goes on with this tree (run top_cts_2) and no timing repair, since repair on it had not ended after 20 minutes at 8,671 violating endpoints. Its sign-off figures show the cost. The next runs are to move each clock gate to the centre of its registers before the tree is built, give the gates a stronger cell, and drive the trunk from a lower-latency spine on M7, then repair timing after the tree again.
