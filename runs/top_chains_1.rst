Top scan chains cut again by clock leaf
=======================================

Release_5's tree stage inserted 11,371 hold buffers, and its later stages brought the top to 11,629.
Run record top_cts_4 found that 9,006 of the 9,432 hold endpoints before hold repair were scan inputs
inside the stage's 15 ps margin. The chains are stitched after global placement along a serpentine
through columns, before any clock tree exists, so neighbours on a chain hang on different taps,
tree buffers and clock gate copies. Counted on release_5's tree, 13,337 of the spine's 14,816 scan
inputs are fed by a flop on another leaf.

The classes of release_5's tree-stage hold buffers, as the new stage report counts them::

   hold buffers: 11371, scan input 10037, from an input port 1157, functional 177

Fix
---

The tree stage now cuts the spine's five chains again after the tree is built and legalized and
before electrical and timing repair (``restitch_by_leaf`` in ``flow/common/scan_stitch.tcl``, named
by ``scan_leaf_chains`` in the top's clock settings). Each chain is traced from its scan input's port
buffer to its scan output's port buffer, the flops of one domain are pooled and grouped by the
driver of their clock net, and the groups follow the placement's serpentine (columns of 20 um)
in bands of 10 um, with the later-clocked groups first within a band. Within a group the flops
follow by nearest neighbour, and a synchronizer's first stage keeps its second stage behind it.
The pool is cut into the same equal lengths as before, and buffers that served only the old scan
nets are removed (38 and 8 in the tree stage). The partition keeps its placement order, and the
chains through the partitions are not touched.

Hold buffers are named ``holdN`` by the resizer. Every stage report now counts them as scan input
(every load behind the buffer is a scan input), from an input port (the buffer's input lies in the
fanout of a data input port before the first register) and functional.

Scan inputs on release_5's tree
-------------------------------

Release_5's tree database (``4_cts.odb``) was read with the partition's views, the func SDC with
``EGE_SCAN_FREE=1`` and placement parasitics, as the tree stage reads them. The 10,037 hold buffers
that serve only scan inputs were removed by name (``remove_buffers`` takes the names as separate
arguments; given them as one list it finds none and removes every buffer of the design, 22,420).
The chains were then cut again by leaf. Hold slack at the scan inputs, fast corner:

.. list-table:: 14,816 scan inputs of the spine, fast corner, placement parasitics
   :header-rows: 1

   * - figure
     - release_5 tree
     - scan hold buffers removed
     - cut by leaf
   * - below 0 ps
     - 0
     - 784
     - 54
   * - below 5 ps
     - 0
     - 1,676
     - 83
   * - below 15 ps (the stage's margin)
     - 120
     - 8,556
     - 1,108
   * - worst
     - +11.6 ps
     - -24.7 ps
     - -19.1 ps
   * - median
     - 23.8 ps
     - 13.8 ps
     - 17.6 ps
   * - fed from another leaf
     - 13,337
     - 13,337
     - 1,795
   * - distance between neighbouring flops, summed
     - 75.5 mm
     - 75.5 mm
     - 51.0 mm

.. list-table:: chains after the cut
   :header-rows: 1

   * - chain
     - domain
     - flops
     - changes of leaf
   * - 0
     - ``core_clk``
     - 3,634
     - 414
   * - 1
     - ``core_clk``
     - 3,634
     - 445
   * - 2
     - ``core_clk``
     - 3,634
     - 443
   * - 3
     - ``core_clk``
     - 3,632
     - 458
   * - 4
     - ``hclk``
     - 282
     - 30

The lengths equal the placement's. The 1,787 leaf groups are 1,444 clock gates and copies and 343
tree buffers. Of the 13,021 scan inputs fed from the same leaf, 25 lie under 15 ps, since a flop's
own shift path at zero skew reads 15 to 20 ps. The 1,108 left are almost all changes of leaf:

.. list-table:: changes of leaf after the cut, by driver of the launching and capturing flop
   :header-rows: 1

   * - step
     - count
     - under 15 ps
     - under 0 ps
   * - gate copy to gate copy
     - 1,367
     - 919
     - 7
   * - tree buffer to tree buffer
     - 272
     - 92
     - 0
   * - tree buffer to gate copy
     - 80
     - 70
     - 47
   * - gate copy to tree buffer
     - 76
     - 2
     - 0

A step between two copies of gates loses the part of the clock paths below their common point to
the 5% derates, which leaves it at 10 to 15 ps. The worst steps go from an ungated leaf to a gated one,
whose clock arrives about 15 ps later at the fast corner, where one band ends and the next begins
with its latest group. A trial that kept the leaves of one parent driver together within a band gave
1,097 under 15 ps and 44 under 0 ps, no real gain, and was left out.

Tree stage
----------

The whole tree stage ran with the change on release_5's placement (``3_place.odb``, the
partition's release_5 views, the environment of the Makefile's top-cts rule, 3 threads, 43 min).
The cut printed the same lengths and changes of leaf as on release_5's tree, and hold repair then
found 1,608 endpoints instead of 9,432::

   scan: chain scan_in[0] -> scan_out[0], core_clk, 3634 flops, 414 changes of leaf
   scan: 38 buffers left without a load removed
   [INFO RSZ-0046] Found 1608 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2481 hold buffers.
   hold buffers: 2481, scan input 1200, from an input port 1117, functional 164

.. list-table:: end of the tree stage, slow setup and fast hold, placement parasitics
   :header-rows: 1

   * - figure
     - release_5
     - cut by leaf
   * - hold endpoints before hold repair
     - 9,432
     - 1,608
   * - hold buffers
     - 11,371
     - 2,481
   * - on scan inputs
     - 10,037
     - 1,200
   * - from an input port
     - 1,157
     - 1,117
   * - functional
     - 177
     - 164
   * - worst hold
     - +11.8 ps
     - +13.5 ps
   * - worst setup
     - -33.5 ps
     - -40.4 ps
   * - setup TNS
     - -0.92 ns
     - -10.04 ns

The setup figures do not compare. This branch's flow reads the fitted wire capacitance of run record
top_rc_1 from placement on, which release_5 did not, and setup repair began at -154.1 ps on 3,379
endpoints against -104.2 ps on 2,376 in release_5. The worst path is the one that release_5 ended on,
from ``u_ingress.g_lane[0].shard[0]`` to ``g_issue[3].u_issue_queue.lk_hash[3]``. A tree stage with
the fitted capacitance and the placement's chain order was not run, so the cut's own effect on setup
is not measured. The chains carry no functional path. Hold repair added 0.2% to the area, against 0.8% in
release_5.

The project's floorplan and scan check, run on the new tree database, traced all 21 chains (3,634,
3,634, 3,634, 3,632 and 282 flops in the spine, one domain each, every synchronizer whole, no flop
left off a chain). It failed only on utilization (0.627), which it holds at placement. The gate-level scan shift
(``scripts/scan_shift.py``) on the same database, with release_5's partition tree netlist, returned
every word through all 21 chains::

   chain 0: 3634 flops, not inverting, pass
   chain 4: 282 flops, not inverting, pass
   flops: 28104 on chains, 28104 scan flops in the netlist (14816 in the spine and 4 x 3322 in the partitions), pass
   scan_shift: 22 passed, 0 failed

A first start of the stage ended without a message during setup repair and left no database. It was
started again unchanged.

Not run
-------

Global route, detailed route, the ECO and sign-off did not run with the change, so the hold buffer
count at the later stages and the effect on the north-east square of run record release_5 are not
known. Shift mode was not timed apart from the flow's func constraints with ``scan_en`` free. The
partition's tree stage (1,806 hold buffers in release_5) was not measured and keeps its placement
order, since its netlist is signed off and shared by all four placements.
