Wire capacitance of the top against its global-route estimate
==============================================================

The top's routed extraction has read far worse than its global route in every run: release_3 went
from -39.7 ps at global route to -93.8 ps on the routed extraction, and release_4 from -19.8 ps to
-122.2 ps after six iterations of detailed route (run record top_reroute_1). The partition shows no
such gap. This run finds the cause in the wire capacitance that the estimate assumes.

Same endpoints, two parasitics
------------------------------

Release_4's global-route database and its first detailed route (six iterations, the database and
SPEF of run record top_reroute_1) hold the same netlist. The 1,027 worst endpoints of the routed
extraction were timed on both at SS. They read 42 ps worse on average on the routed wires, and up to
166 ps worse at the gradient queues' gate copies:

.. list-table:: one endpoint, ``u_grad_dispatch.g_shard[3].u_grad_queue.g_entry[7].u_clock_gate.u_icg_copy6/ENA``, in ps and fF
   :header-rows: 1

   * - item
     - global route
     - routed
   * - slack
     - +81.0
     - -85.5
   * - load of ``clock_spine_stage1``
     - 12.5
     - 19.0
   * - load of ``_81424_`` (AO221x1, fanout 6)
     - 14.7
     - 22.3
   * - load of ``_85744_`` (AND3x1, fanout 10)
     - 21.5
     - 29.2
   * - gate copy's setup time
     - 38.6
     - 70.9

Every load on the path is about 1.5 times heavier routed, and with x1 cells driving them the slews
reach 240 ps, which also lengthens the gate copy's setup time. The wire capacitance of every 40th
signal net, as STA reads it, confirms this for long nets: routed over estimated is 0.69 below 2 fF
(the estimate counts whole gcells on short nets), 1.1 to 1.2 from 2 to 8 fF and 1.25 to 1.4 above.
On the partition's first route the same ratio is 0.95 to 1.05 above 2 fF.

Fit per layer
-------------

``scripts/rc_correlation.py`` takes each sampled net's routed length per layer from the database
and its wire capacitance from the SPEF, and fits fF per um for each layer. On every 8th net of the
top (2,257 nets of 10 um and more):

.. code-block:: text

   rc_correlation: 2257 nets of 10 um and more, residual spread 0.122
   layer  share  fit fF/um  platform fF/um
   M2      0.04      0.080           0.185
   M3      0.17      0.161           0.154
   M4      0.12      0.157           0.189
   M5      0.26      0.224           0.172
   M6      0.12      0.162           0.176
   M7      0.29      0.220           0.147
   via    per cut 0.021 fF

and on the partition's first route (every 4th net, 1,447 nets) M5 fits 0.191 and M6 0.164. The
fit did not move with the length threshold (10, 50 or 100 um). The top's long nets run mostly on M5
and M7, and there its wires carry 30% and 50% more capacitance than the platform's figures, which
were correlated on blocks without the top's M7 straps and M8 grid above. The global route's
critical-nets option sends the worst nets to exactly these layers, so with it the estimate grew
more optimistic (-19.8 ps) while the routed result grew worse.

Global route with the fitted figures
------------------------------------

A trial global-route stage ran on release_5's tree (4 threads) with M5 at 0.223 and M7 at 0.220
fF/um for every estimate after the tree (``set_layer_rc`` after the platform's figures, the clock
tree keeping the platform's M5):

.. list-table:: global-route stage of the top, SS setup and FF hold in ps
   :header-rows: 1

   * - estimate
     - setup before repair
     - repair's last line
     - stage's report
     - TNS
     - hold
   * - platform figures (release_5)
     - -202.3 (4,618 endpoints)
     - -19.8 (369)
     - -19.8
     - -0.61 ns
     - +15.0
   * - fitted M5 and M7
     - -228.0 (5,931 endpoints)
     - -42.6 (1,255)
     - -92.1
     - -12.5 ns
     - +14.7

With the fitted figures the global route reads close to the routed extraction, and the repair's
work grows: 227 slew misses instead of 87, and 700 cells resized and 170 buffers added, against 332 and 34. The stage's own report after
the last incremental route reads 50 ps worse than the repair's last line. Its worst path is an
input, ``grad_data[147]`` to ``u_grad_dispatch.g_lane[1].value[72]``, through three hold buffers
placed at the tree stage, one of which drives 33 fF at a 273 ps slew. The repair did not size up
or move those buffers.

Not done: a detailed route of the trial database, so whether the fitted figures improve the routed
top is not known. The flow is unchanged, and the figures are not in the release chain. The next
step is to place the tree stage's hold buffers on the input paths next to their registers and to
give repair the fitted figures from the tree stage on.
