Ingress lane 0's port paths on the routed top: make-up and a trial placement of the admission logic
====================================================================================================

Run record top_route_6 left the routed top at -43.4 ps before the ECO's swaps and -31.3 ps after,
led by ingress lane 0's ports. This record takes the two leading paths apart on top_route_6's routed
database and its extraction (OpenSTA in OpenROAD, the flow's SDC with propagated clocks, slow corner
for setup and fast for hold, 4 threads; not a sign-off run), and judges one fix at placement and
global route.

``id_valid[0]`` into lane 0's clock-gate copies (-43.4 ps before the swaps)
-------------------------------------------------------------------------------

The enable of lane 0's clock gates is ``take = id_valid & id_ready`` (``rtl/ege_ingress.sv``); the
flow copies the gate to the lane's register groups (Matara-EGE specification, section Clocks and modes).
Arrival at the copies' ENA, from the budgets' reference register (the mean
arrival, 445.6 ps):

.. list-table::
   :header-rows: 1

   * - stage
     - ps
     - where (x, y in um)
   * - input delay (half the period)
     - 500.0
     - port at the north edge
   * - hold buffer at the port, input buffer, hold buffer
     - 33.4 + 27.8 + 41.4
     - beside the pins
   * - ``AND2x2`` (``take``), fanout 6, 20.6 fF, 88 ps slew
     - 71.3
     - (136.0, 419.0)
   * - three long-wire buffers (BUFx12f, BUFx12f, BUFx16f), 70 um apart
     - 192.5
     - (141.8, 397.7), (141.8, 328.6), (141.8, 259.2)
   * - wire to the copies
     - 18.0
     - copies at y = 198 to 236
   * - capture: copy 5's clock pin, early derate
     - 349.9
     - 96 ps before the reference
   * - ICG setup
     - 40.6
     -

Lane 0's gated registers, and with them the copies that drive them, stand in the trunk's middle
beside the issue queues they feed, 180 to 220 um south of the pins, while the enable is made at the
pins. The hold buffers on the port net serve ``u_ingress.lane_valid[0]`` (hold +18.5 ps at the fast
corner with them) and the ``lane_onehot`` registers (+30.4 ps); they cost the enable 75 ps at the
slow corner to buy 25 ps at the fast one. After the ECO's threshold-voltage swaps these endpoints
are above the ECO's 10 ps margin, so the routed ECO's remaining worst path is ``id_ready[0]``.

``id_ready[0]`` (-31.3 ps before and after the swaps)
-----------------------------------------------------

``id_ready`` comes from the admission logic: the held group's ``lane_onehot`` registers, held at
the north end under the id pins (flow/ege_top/place.tcl), and the room registers of the four issue
queues and the result store, in the trunk's middle. The specification places the admission and the
ready outputs next to the id pins, with the room bits entering only the last gates (Matara-EGE
specification, section Admission), but the flow holds only the registers there. Global placement
put the admission logic by the room registers, so the path crosses the trunk twice:

.. list-table::
   :header-rows: 1

   * - stage
     - ps
     - where (x, y in um)
   * - clock to ``QN`` of ``u_ingress.lane_onehot[0]``
     - 76.9
     - north end
   * - BUFx10 into a 37.4 fF wire, 93 ps of wire, slew 280 ps at its end
     - 126.1
     - (151.4, 418.0) to (137.6, 297.4)
   * - three buffers and nine gates of the admission logic
     - 247.0
     - around (137, 295)
   * - BUFx10 into a 29.4 fF wire back north, BUFx12f, output buffer
     - 117.7
     - (136.8, 297.5) to (137.1, 418.5), output buffer at (120.8, 419.0)

Of the 570 ps that the output budget leaves, 244 ps are the two crossings. The routed ECO can't
insert a repeater on them (run record top_eco_3).

Trial: the admission logic held below the ``id_ready`` pins (not in the flow)
-----------------------------------------------------------------------------

A scratch copy of flow/ege_top/place.tcl held the 378 combinational cells in the fan-in of the
``id_ready`` ports (``get_fanin -only_cells``, registers excluded) in a 12 um wide block four rows
below the held ingress registers during global placement, as the flow already holds the ingress
registers, and released them before legalization. Placement at 4 threads on release_7's
floorplan, judged on the placement estimate with ideal clocks:

.. list-table::
   :header-rows: 1

   * - placement
     - ``id_ready[0]``
     - make-up
   * - release_7 (flow)
     - -6.95 ps
     - 121 ps of buffered crossing to the logic and 92 ps back
   * - trial
     - -14.06 ps
     - no crossing; 98.8 ps clock to output into 7.9 fF, then eleven gates, most of them RVT x1

At placement the trial's path has no crossing but is slower: the repair at placement left its gates
at RVT x1, while the flow's placement had upsized the gates and buffered the crossings. The worst
path of the trial's placement stage is ``core_rst_n`` to ``grad_ready`` (-24.2 ps), a path that
exists only in the flow's timing: the flow leaves ``test_mode`` free so that shift paths get hold
repair, and ``core_rst_n`` then reaches the outputs through the reset bypass under the func SDC's
1000 ps bound. Sign-off's func mode holds ``test_mode`` low, and its shift mode bounds that path at
10,000 ps.

The clock tree stage (the flow's, with useful skew, 4 threads), timed on the placement estimate:

.. list-table::
   :header-rows: 1

   * - tree
     - core clock WNS
     - TNS, all groups
     - ``id_ready[0]``
     - hold buffers (scan input, port, functional)
   * - release_7 (flow)
     - -12.22 ps (``u_result_store.store_room[8]``)
     - -90.5 ps
     - +10.76 ps
     - 1,448 (597, 801, 50)
   * - trial
     - -1.05 ps (``u_ingress.g_lane[0].shard[0]``)
     - -23.7 ps
     - +8.67 ps
     - 1,284 (578, 655, 51)

The trial's first global route at 4 threads was stopped by the kernel (out of memory) when
release_7's detailed route reached 42 GB beside it; the trial had been started as the first process
for the kernel to stop. Run again once the route had ended, its global route stage (the flow's,
4 threads) gave, on the global-route estimate with propagated clocks:

.. list-table::
   :header-rows: 1

   * - global route
     - core clock WNS
     - TNS, all groups
     - ``id_ready[0]``
     - hold buffers (scan input, port, functional)
   * - release_7 (flow, 8 threads)
     - -18.74 ps (``u_result_store.store_room[7]``)
     - -99.3 ps
     - +33.53 ps
     - 1,551 (681, 807, 63)
   * - trial (4 threads)
     - -20.24 ps (``g_issue[3].u_issue_queue.g_entry[5].hash[17]``)
     - -327.7 ps
     - +6.65 ps
     - 1,383 (631, 671, 81)

The trial takes the crossings out of ``id_ready`` and the result store's ``store_room`` paths out
of the worst twelve, but ten of its worst twelve endpoints are the issue queues' ``hash[17]``
entries, and its TNS is three times release_7's. The thread counts differ, and global-route timing
at the top has moved by tens of ps with the thread count alone (runs top_grt_3 and release_6).

On release_7's routed top (run record release_7) ``id_ready[0]`` met at +19.75 ps after the swaps
(+33.53 ps at its global route), where top_route_6 had read -31.3 ps: the crossings' routed cost
changes from build to build.

What follows: the hold of the admission logic is not in the flow. It removes a risk that
release_7 did not meet, and costs TNS at global route on the one comparison made; a routed
comparison at one thread count decides it (review finding L10).
