Fitted wire capacitance in the top's estimates
==============================================

Run record top_rc_1 found that the top's long nets carry 30 to 50% more wire capacitance on M5 and M7
than the platform's figures give, while the partition matches them. From this run on the top's
estimates take a fit, from placement to global route, and the global route's critical-nets option is
out of the flow.

Fit
---

``scripts/rc_correlation.py`` fitted release_5's routed top (``6_final.odb`` and its extraction,
every 8th signal net of 10 um and more) and wrote ``flow/ege_top/layer_rc.tcl``. A layer is fitted
when it carries at least a tenth of the sampled wire; M2 (4%) keeps the platform's figure. The
resistance stays the platform's, and the clock keeps the platform's M5.

.. code-block:: text

   rc_correlation: 2256 nets of 10 um and more, residual spread 0.119
   layer  share  fit fF/um  platform fF/um
   M2      0.04      0.081           0.185
   M3      0.17      0.161           0.154
   M4      0.12      0.158           0.189
   M5      0.26      0.223           0.172
   M6      0.12      0.163           0.176
   M7      0.29      0.223           0.147
   via    per cut 0.020 fF
   mean   0.1927 fF/um fitted, 0.1645 fF/um platform, ratio 1.171

The signal wire estimate before global route takes the length-weighted mean, 0.1963 fF/um against
the platform's 0.1733. The via capacitance is not modelled, because the estimate has no per-via
term.

The partition was fitted the same way on release_5's routed partition (every 4th net, 1,447 nets).
Its layers scatter on both sides of the platform's figures (M3 0.173 against 0.154, M4 0.164 against
0.189, M5 0.191 against 0.172), and the length-weighted mean is within 1% of the platform's (0.172
against 0.170 fF/um). The partition keeps the platform's figures; its sign-off in release_5 passed
with them.

Check of the estimate against the extraction
--------------------------------------------

``scripts/slack_correlation.py`` times one level's global-route database on its estimate and its
routed database on the extraction of that route, at the same endpoints: the 1,000 worst setup
endpoints of each path group at SS and hold endpoints at FF, picked on the routed side. It fails when
the setup WNS differ by more than 15 ps or the mean difference over those endpoints exceeds 10 ps.
On release_5 (global route ``5_1_grt.odb`` against ``5_2_route.odb`` with ``5_3_eco.spef``) it fails
with either set of figures:

.. code-block:: text

   platform figures
   check  endpoints  global route WNS  routed WNS  mean |difference|  mean routed - global route  5% / 95% of routed - global route
   setup       1743            -19.8      -118.4               56.3                       -53.4   -124.3 / 7.4
   hold        1612             15.0         3.1                3.9                        -1.9    -10.9 / 6.7
   slack_correlation: outside 15 ps on setup WNS and 10 ps mean over the worst 1000 setup endpoints

   fitted figures, same netlist
   setup       1743            -69.8      -118.4               27.6                       -23.3
   hold        1612             13.2         3.1                3.4                        -1.9
   slack_correlation: outside 15 ps on setup WNS and 10 ps mean over the worst 1000 setup endpoints

The fit halves the gap on the same netlist. That netlist was repaired against the platform's figures
and routed with the critical-nets option, so the check has to be repeated on a build made with the
fit throughout; its result is added below when that build is routed.

Hold margin
-----------

The hold side of the same comparison sets the top's hold margin. Of the 1,612 worst hold endpoints,
95% lost at most 10.9 ps from global route to the routed extraction, and the worst, scan inputs of
``u_grad_dispatch.g_shard[1].u_grad_queue`` in the north-east hotspot, lost 13 ps. None that met 0 ps
at global route failed after routing. The margin after the tree and at global route is now 10 ps
(15 ps before), on top of sign-off's 8 ps of uncertainty and 5% OCV, which the flow's SDC holds as
well.
