Top static drop: M8 and M9 pitch
================================

Release_3's sign-off run put the top's worst static drop on VDD at 2.13% (14.9 mV, against the top's
2.0%) over the south-east partition, at (217.107, 111.177) um, halfway between bumps. VSS read 1.93%
at the mirrored point of the south-west partition. The partitions draw 211 of the 248 mW, and their
current reaches their M6 supply pins from the bumps through the top's M9, M8 and M7 straps.

The trial kept every layer up to M7 and changed only the M8 and M9 straps, which carry no signal, so
the routed wires stay valid. A routed top was needed for sign-off's power and IR checks, and the
first detailed route of this session's reroute trial served (the top of release_4 after global
route, routed for six iterations at 12 threads). Its grid was taken up with ``pdngen -ripup`` and
built again from the flow's grid script with the M8 and M9 settings of each variant (rebuilding with
the unchanged script gave the same shapes, 47,242 vias). The feed points were written again by
``scripts/power_sources.tcl`` from each grid (same 40 um bump array and 16 um pads), and
``signoff run signoff/ege_top.toml --only power,ir`` ran in a scratch checkout whose build folder held
the variant's database.

.. list-table::
   :header-rows: 1

   * - M8 and M9 straps (each rail)
     - VDD drop
     - VSS drop
     - power
   * - 1.6 um every 10 um (release_3's grid)
     - 2.1266%, 14.9 mV, fail
     - 1.9304%, 13.5 mV
     - 247.69 mW
   * - 1.6 um every 5 um
     - 1.4261%, 9.98 mV, pass
     - 1.2984%, 9.09 mV
     - 247.74 mW
   * - 2.0 um every 5 um, 0.5 um apart
     - 1.2356%, 8.65 mV, pass
     - 1.1891%, 8.32 mV
     - 247.77 mW

The old grid repeated release_3's figure (2.1266%, 14.9 mV, at the same point), so the trial
database stands for the flow's. Halving the pitch took a third off the drop, so most of it lay in M8 and M9. The worst point
stayed where it was. The flow now builds the second variant: its straps, spacing and vias are the
ones that passed sign-off's DRC in release_3, only twice as many, and the pairs stand 1.4 um apart,
over the deck's 1 um for wide metal. The third variant sits at the deck's 2 um maximum width and
0.5 um spacing and was not taken. With the partition's 0.64% the sum is 2.07%, under the
requirements' 3% per rail.

``signoff/ege_top.power.toml`` was written again by ``scripts/power_sources.tcl`` from release_4's
floorplan with the new grid (360 feed points on each rail), and the pending row of the top's drop
was removed. DRC, LVS and the rest of sign-off have not run on the new grid.
