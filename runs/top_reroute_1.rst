Top repair before a second detailed route
=========================================

The routed top can't take new cells: incremental detailed route stops on DRT-1231 at pins of nets
that were not touched (run record top_eco_2), so the routed ECO only swaps threshold voltages, and
release_3 signed off at -52.0 ps with 52 slew misses. The new stage ``5_2_reroute``
(``flow/common/eco_reroute.tcl``) extracts a first detailed route, reads that SPEF onto the database
that went into detailed route, repairs slew and capacitance, setup with every move and hold there,
places the new and resized cells among locked ones, closes the incremental global route with the
partitions seen as cells, and routes the whole top again from the updated guides with the detailed
route stage's script. The routed ECO then swaps threshold voltages on the second route as before.

Partition
---------

The stage was first tried on the partition of release_4 (4 threads, not part of the partition's
flow):

.. list-table::
   :header-rows: 1

   * - database
     - setup
     - hold
     - markers
   * - first route, its extraction
     - -23.0 ps (TNS -138 ps)
     - +2.6 ps
     - 0
   * - after the repair, estimate
     - +12.5 ps
     - +15.0 ps
     - 
   * - second route, its extraction
     - -0.19 ps (one endpoint)
     - +7.9 ps
     - 0

The repair added 14 slew buffers and 194 hold buffers and resized 15 cells. The second route had no
marker, and no DRT-1231. The partition's own ECO (swaps and hold buffers on the routed database,
where incremental routing works) reaches +13.1 ps and +8.5 ps on the first route, so its flow is
unchanged.

Top
---

The trial read release_4's global route database (the top of commit 015f9e7) and ran at 12
threads with the scripts of commit 2ae25cd and a first route of six iterations (0 to 5).

The first route left the same markers after each iteration as release_4's route at 8 threads
(62,820, 15,983, 14,937, 3,096, 1,467, 944), so the detailed route does not depend on the thread
count. It took 46 minutes with pin access.

.. list-table:: slow corner setup, fast corner hold
   :header-rows: 1

   * - database
     - setup WNS
     - setup TNS
     - failing endpoints
     - hold
   * - global route (release_4), global-route parasitics
     - -19.8 ps
     - -0.61 ns
     - 
     - +15.0 ps
   * - first route, its extraction
     - -122.2 ps
     - -154.4 ns
     - 5,089
     - +1.2 ps
   * - after the repair, estimate on the first route's wires
     - -66.9 ps
     - -9.68 ns
     - 897
     - +15.0 ps

On the first route the worst path runs from the gradient lane registers under the north pins through
the lane parity's XNOR tree and the shard decode to the enables of the gradient queues' gate copies,
with 150 to 165 ps slews on nets of 13 to 28 fF. The failing endpoints lie in the issue queues
(2,242), the gradient dispatch (1,673), the result store (156) and the ingress (80). Release_3's route
(50 iterations, global route without the critical-nets option) had read -93.8 ps and -36.2 ns on
the same kind of extraction, so the first route here is much worse. The trial does not separate
the two differences (the option, and six iterations against fifty).

The repair found 292 slew misses and fixed them with 138 buffers in 207 nets and 100 resized
cells. Setup repair resized 1,862 cells (865 up, 997 to a faster threshold voltage), swapped pins on
875 and cloned 80, and inserted no buffer; it ended at -66.9 ps, on the shard bits from
``u_ingress`` to ``g_issue[2].u_issue_queue.lk_hash[30]``. Hold repair added 1,148 buffers. In all
1,375 cells changed and 1,366 were added; the stage took 22 minutes.

The second route, also ended after six iterations, left 7,542 markers against the first route's
944 (66,899, 24,342, 24,217, 10,953, 8,426, 7,542 after each iteration): the 1,366 new and 1,375
resized cells made the route much harder. On its own extraction it read worse:

.. list-table::
   :header-rows: 1

   * - database
     - setup WNS
     - setup TNS
     - hold
     - slew misses at SS
   * - first route
     - -122.2 ps
     - -154.4 ns
     - +1.2 ps
     - 155
   * - second route
     - -152.8 ps
     - -97.0 ns
     - -3.8 ps (TNS -8 ps)
     - 26

TNS and slew improved, but the worst path and hold got worse, and with thousands of markers left
the second route's wires are not final. A second ``repair_design`` after hold repair, tried on the
same inputs, found 105 slew misses but changed no cell (EST-0027, no estimated parasitics) and was
not kept.

The stage is therefore left out of the release chain: ``make top-reroute`` still builds it, and the
top's ECO reads the first (whole) detailed route as before. What the trial shows is that the top's
first routed extraction is far worse than global route predicts (-122.2 against -19.8 ps), which no
repair after routing has closed.

What was not run
----------------

The second route to convergence, the routed ECO's swaps, GDS and sign-off on it. The trial ran at
12 threads; the committed top routes run at 14, which the markers above show makes no difference.
