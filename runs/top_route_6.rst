Detailed route of the top with useful skew, and the check of the estimate
=========================================================================

The global-route database of run record top_cts_7 (commit c2bdf90's flow on release_6's placement,
tree and global route at 4 threads) was routed in detail with the flow's ``flow/common/drt.tcl``
at 10 threads instead of the flow's 14, alone on the machine after 01:16, since release_6's router
had been stopped out of memory at 14 threads. Then the flow's extraction, ``scripts/slack_correlation.py``
and the routed ECO ran on it by hand. It is a trial, not a release: no GDS, no sign-off run.

Detailed route
--------------

50 iterations in 1 h 18 min (cpu 8 h 17 min), peak memory 34.7 GB (38 GB in use on the machine at
the twelfth iteration, with a 4.5 GB trial beside it). Violations after each iteration:

.. code-block:: text

   28603 7972 7301 1052 411 263 209 154 145 128 82 54 54 34 34 33 32 48 35 35 35 22 20 20 20
   22 20 20 17 17 17 16 16 23 15 15 10 10 10 10 10 11 11 9 9 9 ... 8 after the 50th

8 markers are left, all metal spacing, no short:

- 4 on M2 at x = 115.182 um, y = 405 to 412 um: the north-west partition's east edge, beside the
  trunk's top;
- 3 on M3 at x = 126.8 to 127.0 um, y = 37 to 38.6 um, near the trunk's south end;
- 1 on M3 at x = 157.6 um, y = 263.3 um, 1.8 um inside the trunk's east edge.

None lies in the north-east square, which held release_5's 28 markers (13 shorts) and release_6's
late ones. Release_5 took 3 h 25 min at 14 threads to leave 28.

Estimate against extraction (review finding L4)
------------------------------------------------

``scripts/slack_correlation.py`` on this build (global route ``5_1_grt.odb`` on the fitted
estimate, routed database with the flow's extraction), at the same endpoints:

.. code-block:: text

   check  endpoints  global route WNS  routed WNS  mean |difference|  mean routed - global route  5% / 95% of routed - global route
   setup       1742            -27.7       -43.4                9.5                        -6.4    -24.6 / 5.9
   hold        1611             -2.8         1.4                2.1                        -0.5     -3.9 / 5.1
   slack_correlation: outside 15 ps on setup WNS and 10 ps mean over the worst 1000 setup endpoints

The mean difference over the worst setup endpoints is 9.5 ps, inside the 10 ps asked for (release_5:
56.3 ps on the platform's figures, 27.6 ps with the fit on its netlist). The setup WNS differ by
15.7 ps, 0.7 ps outside the 15 ps asked for, so the check fails. The WNS endpoint is
``u_ingress.g_lane[0].u_clock_gate.u_icg_copy5/ENA`` (-27.4 ps at global route, -43.4 ps routed): the
``id_valid[0]`` path through two hold buffers and three long-wire buffers of run record top_cts_7.

Routed ECO
----------

The ECO read -43.38 ps setup and -3.39 ps hold on the extraction. Its threshold-voltage swaps (233
cells) took setup to -31.27 ps with 14 endpoints below 0 (TNS -150.8 ps), led by ``id_ready[0]``
and lane 0's gate copies; release_5's ECO ended at -102.0 ps on 2,010 endpoints. 10 of 11 slew
drivers went to SLVT, 7 slew pins remain. Hold repair added 5 buffers on scan inputs of the bus
stations, so the ECO opened an incremental detailed route (review finding L7):

- First try: after pin access the router stopped at the start of its first pass with
  ``[ERROR DRT-1231] Pin u_result_store.entry_lookup\[3151\]$_DFF_P_/D does not have access point``,
  a register that the ECO had not touched.
- Second try, in a scratch copy of ``flow/common/eco.tcl`` that also takes up the wires of the
  failing pin's net (``net16211``) before the incremental global route closes: the router passed the
  error. Violations after each iteration: 4132, 348, 170, 23, 20, 20, 6, 5, 5 and then 4 from the
  tenth to the 26th iteration, when the session ended with the route still running. Its database,
  extraction and timing were not obtained.

So one retry with the failing net's wires taken up got past DRT-1231 on this build, where run
record top_eco_1 had met a new failing pin at each retry. The flow's ECO does not yet retry.
