Sizing trial in the top's routed ECO
===================================

The routed ECO swaps threshold voltage and repairs hold, but the worst setup paths of the top
already use SLVT cells. A trial on the routed database of run top_route_3 (its extraction, each
corner's parasitics read on its own, mode func) added ``repair_timing -setup -sequence sizeup``
after the swaps, placed the resized cells with every other cell locked, took up the wires of their
62 nets and routed those again. The trial's scripts are not part of the flow.

.. list-table:: slow corner setup, fast corner hold, in ps
   :header-rows: 1

   * - state
     - setup WNS
     - setup TNS
     - failing endpoints
     - hold WNS
   * - swaps as in the flow
     - -105.4
     - -2,290
     - 65
     - +10.6
   * - with 24 cells sized up, before routing
     - -105.4
     - -2,107
     - 28
     - +10.6

The 28 endpoints left are the ingress paths from ``id_data`` through the XOR tree to
``u_ingress.lane_onehot`` and the lanes' shard and parity registers, with 160 um of wire between
the tree at the pins and its last gate at the registers. Sizing can't recover them on that
placement; the registers are now held below the pins (run record top_route_4).

The detailed route of the 62 nets stopped on DRT-1231 at ``u_shard3/win_wdata[22]``, a net that the
trial had not touched. Taking up that net's wires as well and routing again stopped at
``win_wdata[24]`` and then at ``win_wdata[8]``, while the router's marker count grew (63 to 608 by
30% of its first pass). The routed figures were never obtained. Incremental routing at the top
needs the partition pins' access fixed before an ECO can change cells there.

Removing hold buffers from failing paths was also tried: no hold buffer stood on a failing path of
that database, and with the incremental global route open ``remove_buffers`` stopped with GRT-0703.
