First routed top, its sign-off run and flat timing
==================================================

The top was built on the partition of run shard_signoff_6 (tree 151.9 ps at the slow corner) with
the flow of commit 6a86688 from synthesis to detailed route (run top_route_3). Its ECO, final stage
and stream-out ran with the ECO of commit 9fb8b33 on that routed database, in a folder of their own,
and the whole sign-off run and flat timing then ran on the result. None of it is recorded in
``runs/signoff.csv``: the placement has been changed since (run record top_route_4).

Clock tree and routing
----------------------

With the partitions' shorter tree the spine needs no delay buffers (``registers 2.6 ps after the
partitions' registers``). Hold repair may no longer cost setup, so the id ports carry no hold buffer
on their way into the hash (four in run top_route_2, 120 ps). The tree stage took 18 minutes.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - setup TNS
     - note
   * - after the tree
     - -82.9 ps
     - -1.59 ns
     - 28 endpoints, all ``u_ingress.lane_onehot``; 11,274 hold buffers
   * - global route
     - -71.8 ps
     - -4.04 ns
     - no overflow (M7 36.8%, M5 46.6%)
   * - detailed route
     -
     -
     - 0 violations after 39 iterations, 53 minutes at 8 threads; no antenna violation
   * - extracted, routed
     - -105.4 ps
     - -2.29 ns
     - worst path ``id_data[69]`` to ``u_ingress.lane_onehot[7]``

The ingress registers that take the shard bits were placed with the issue queues in the trunk's
middle, 200 um south of the id pins (``lane_onehot`` at y = 220 um of 439 um). The 43-input XOR tree
of the shard bits then ends in about 120 ps of wire and buffers, and the capturing registers, which
have no clock gate, see the clock about 44 ps before the reference register of the port budget,
which sits behind a gate copy. The next placement holds those registers below their id pins (run
record top_route_4).

The ECO
-------

The routed ECO's first form ran the router over the whole top again: it re-placed every filler,
and its open global route dropped the wires of the 657 nets of the 292 cells that it swapped to a
faster threshold voltage. Track assignment covered every net, and after 4 minutes the router stopped
on a partition pin (``[ERROR DRT-1231] Pin u_shard3/win_wdata[22] does not have access point``). The
ECO now writes its swaps to a file and applies them with ``swapMaster`` to the routed database in a
session of its own, which keeps every wire, and routes only when hold buffers go in. It also swaps
the drivers of pins over the slew limit on the extracted wires (32 drivers, none left).

Sign-off run
------------

``signoff run signoff/ege_top.toml -j 6`` on this build, from a worktree of commit 0355946 with the
ECO of commit 9fb8b33 (so ``lock`` had no limits to compare, and the partition's views were those of
run shard_signoff_6):

::

   FAIL  structure    fail unread_input: htrans[0]
   FAIL  crossings    fail qualified/u_control.u_ahb_regs.clear_seed*: scan_out[4] takes
                      u_control.u_ahb_regs.clear_seed with no select, enable or clock gate ...
   FAIL  macros       fail lef/ege_shard: 12 differences from the LEF that the layout was made with
   FAIL  electrical   fail slew/func/SS: 34 pins over; worst _51590_/Y 0.4194 ns (at most 0.32)
   FAIL  slack        fail setup/func/SS: -0.10431 ns, id_data[69] to u_ingress.lane_onehot[7];
                      65 of 31866 endpoints miss, by 2.26 ns in all
   FAIL  lvs          fail shorts: 11 shorts: bus_in[9] to clock_spine_partitions_111_net, ...
   FAIL  ir           fail drop/VDD: 2.2094 % (at most 2), 15.5 mV at output16918 (115.317, 410.94)
   PASS  placement, size, grid, design, equiv, parasitics, corners, bench, coverage, power, gatesim,
         rtl, exceptions, constrained, clocks, sdc

Hold passes at every corner (+10.6 ps at FF), and so do the clock checks. Causes and what followed:

* ``htrans[0]``: the slave takes BUSY as IDLE, so only ``htrans[1]`` is read. It is listed under
  ``[[allow]]`` with that reason.
* ``scan_out[4]``: chain 4 is the fabric domain's chain, and its ports were timed against core_clk.
  Both modes now time ``scan_in[4]`` and ``scan_out[4]`` against hclk.
* The LEF and the shorts: the top's database keeps the partition's placed abstract, whose
  obstructions stopped 1.06 um inside the outline at the north and south edges, while the routed
  abstract's reach the outline. The top routed in that band over partition metal, which the GDS
  trace shows as shorts between top nets. Every bloated obstruction now covers the whole outline at
  both stages.
* Slew: drivers of long nets, most of them on the core reset, judged at global route on estimated
  wires. The routed ECO now swaps them to SLVT.
* IR drop: the worst 20 um band is the trunk's north end, 2.2%, against 1.3% or less everywhere
  else, next to a VDD bump. It holds the output buffers of the north edge's 1,197 ports. Not
  changed yet: the grid is set at the floorplan.

Flat timing
-----------

``scripts/flat_timing.py`` with both final netlists and sign-off's SPEF of each level (the
partition's read once for each of the four placements), both modes, slow and fast corners:

::

   mode   corner  setup WNS   setup TNS  hold WNS  hold TNS  verdict
   func   slow       -91.99    -1920.02     26.07      0.00  FAIL
   shift  slow      7283.75        0.00     35.86      0.00  pass
   func   fast       122.54        0.00      9.39      0.00  pass
   shift  fast      7589.06        0.00     13.07      0.00  pass

The only miss is the ingress path above. Across the partition boundary, the worst setup slack at the
slow corner is +183.0 ps (into ``u_shard1``, MX) and +274.8 ps out of a partition, and the worst hold
slack at the fast corner is +16.8 ps into ``u_shard0`` (R0) and +28.4 ps out of ``u_shard2`` (MY).

The V6 respacing was tried on this build's final database before it joined the final stage: the
one via definition concerned (``via6_7_544_54_1_8_66_66``, 8 cuts 34 nm apart) became 6 cuts 46 nm
apart within the same width, and sign-off's DRC of the new stream (``--only drc,lvs,macros``) then
listed no V6 marker. The M6 markers (M6.AUX.3 28, M6.S.1 4, M6.S.2 18) remained; all lie at
x = 159.8 to 159.9 um, 0.3 um inside the east partitions, between y = 201 and 258 um, where the top's
M6 wires enter the partitions' strips. Their cause has not been found.
