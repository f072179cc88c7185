Top through global route with the chains cut after the tree
===========================================================

The tree and global-route stages of the flow at commit d57ed80 (hold margin 10 ps and the spine's
chains cut again after the tree by leaf driver, run record top_chains_1) were run on the placement of
run record top_grt_2, by hand at 4 threads outside the main build. The flow before the chain cut is
top_grt_2 itself.

.. list-table:: SS setup and FF hold in ps (TNS in ps), hold buffers by class
   :header-rows: 1

   * - stage
     - top_grt_2 WNS / TNS / hold
     - this run WNS / TNS / hold
     - hold buffers, top_grt_2
     - hold buffers, this run (scan input, port, functional)
   * - clock tree
     - -18.36 / -306.7 / +3.1
     - -15.93 / -249.2 / +7.6
     - 5,077
     - 1,234 (288, 895, 51)
   * - global route
     - -18.95 / -299.3 / +5.8
     - -52.71 / -728.1 / +8.7
     - 5,948
     - 1,360 (384, 912, 64)

The chain cut takes the hold buffers from thousands to 1,360, of which 912 are on input-port paths.
Global route had no overflow, and one pin was over the slew limit.

Setup at global route is worse. The worst paths are inside the result store,
``u_result_store.fetch_pointer[1]`` to ``store_room[*]`` (-52.71 ps): some 25 cells with 20 to 60 ps
of wire in three runs, and the capture register clocked 60 ps before the launch register (395.6 ps
against 335.8 ps). In top_grt_2 these paths were not among the worst, and release_5 signed off
``store_room`` at -33.6 ps. Whether the chain cut itself moves them, or the smaller repair at the tree
left the global route's repair another start, was not separated; the placement and the tree's clock
buffers are the same in both runs. The ingress path is no longer the worst.

The north-east square still holds 341 um2 of cells, 537 of them hold buffers on ``grad_data`` input
paths (run record top_cts_6 shows that the port registers' clock within sign-off's window does not
close these paths). Not run: detailed route of this database.
