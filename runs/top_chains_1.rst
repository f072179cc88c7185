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

TREE_STAGE_RESULTS

Not run
-------

Global route, detailed route and sign-off did not run with the change, so the hold buffer count at
the later stages and the effect on the north-east square of run record release_5 are not known.
Shift mode was not timed apart from the flow's func constraints with ``scan_en`` free. The
partition's own tree stage (1,806 hold buffers in release_5) was not measured and keeps its
placement order, since its netlist is signed off and shared by all four placements.
