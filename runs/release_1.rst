Release run from a clean checkout
=================================

``make signoff`` ran on a clean clone of commit d86f099 with an empty build folder: both levels from
synthesis to GDS, ``signoff run`` with ``--record`` on both configurations in both modes, then the
project's own scripts. It is the first layout of the top with three changes found on run record
top_route_3:

* the top's M7 straps are 0.288 um pairs every 5.4 um instead of 0.544 um pairs every 10.8 um. The
  worst drop of that layout (15.5 mV, 2.21% of VDD, at x = 115.3, y = 410.9 um) sat halfway between
  two M2-to-M7 stacks, 7.8 mV above the drop under the nearest strap, where a tap's 17 clock
  buffers draw 1.4 mW in a 20 x 20 um box: the 18 nm rails between the stacks carried half of it;
* the partition abstract blocks the partition's own M6 signal wires in the strip that it leaves to
  the top, and the top's detailed route adds them to the placed abstract that its database holds.
  The 50 M6 markers of that layout ('may not bend' and spacing, at x = 159.86 to 159.93 um) stood
  at the inner ends of the east partitions' M6 pins, where the partition's via from M5 lands on a
  stub 54 to 70 nm beyond the pin, which the top's router could not see;
* the ingress registers that take the shard bits are held below the id pins (run record
  top_route_4).

The partition came out identical to run shard_signoff_6 (same final netlist and DEF), as its flow is
deterministic at eight threads.

Top, stage by stage (setup at SS, hold at FF, in ps)
----------------------------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - setup WNS
     - setup TNS
     - hold
     - note
   * - placement
     - 11
     - -2.35
     - -0.014 ns
     - +10.5
     - ideal clocks
   * - clock tree and repair
     - 38
     - -33.5
     - -0.92 ns
     - +11.8
     - 11,371 hold buffers; before hold repair -19.0 ps
   * - global route
     - 43
     - -80.2
     - -19.7 ns
     - +14.5
     - 0 overflow (M7 40.4% used, 38.0% with the old straps); slack on global-route parasitics

The worst paths after the tree, read from the tree stage's database on placement parasitics:

* ``id_valid[3]`` to the enables of the gate copies of ingress lane 3 (-31.1 ps): two hold buffers
  on the input (70 ps) and three wire buffers (190 ps) from the north pins to the copies, which
  stand among the lane's registers in the trunk;
* lane shard registers to the issue queues' ``lk_hash`` through the Feistel network (-21.5 ps):
  the launching register sits at the north end behind a gate copy three tree levels below its
  tap, and the capturing one two levels below another tap, so the launch clock comes 63 ps after
  the capture clock.

Detailed route did not converge
-------------------------------

Detailed route started at 08:56 with 41,316 violations after its first pass, fell to 11,261 and
10,506 in the first optimization iterations and to 44 by the 25th, and then moved between 44 and
203 (66, 66, 203, 77, 77, 63, 63, 63, 167, 128, 128, 128 in the last twelve reports), with late
iterations taking up to 38 minutes each. After 41 iterations and about 170 minutes it stood at 128
violations, most of them on M6, V6 and M7:

.. list-table::
   :header-rows: 1

   * - type
     - M2
     - M3
     - V3
     - M4
     - V4
     - M5
     - V5
     - M6
     - V6
     - M7
   * - cut spacing
     - 0
     - 0
     - 1
     - 0
     - 4
     - 0
     - 1
     - 0
     - 20
     - 0
   * - end of line
     - 0
     - 0
     - 0
     - 1
     - 0
     - 0
     - 0
     - 3
     - 0
     - 3
   * - metal spacing
     - 9
     - 1
     - 0
     - 6
     - 0
     - 0
     - 0
     - 3
     - 0
     - 4
   * - short
     - 1
     - 2
     - 0
     - 2
     - 0
     - 1
     - 0
     - 21
     - 1
     - 11
   * - end-of-line keep-out
     - 0
     - 0
     - 0
     - 6
     - 0
     - 3
     - 0
     - 12
     - 0
     - 12

The previous layout, with the old M7 straps and without the M6 stubs (run record top_route_4),
had reached 2 violations by its 43rd iteration. Both changes act on M6, V6 and M7: the denser
straps double the M2-to-M7 stacks and their M6 pads in the trunk and take more M7 tracks, and the
stubs add small obstructions at every partition pin. Which of them keeps the router from
converging has not been found; the router writes its violation report only at its end, so their
locations were not read. The run was stopped with the session that ran it, before its ECO, GDS,
sign-off runs and the project's own scripts, so it yields no sign-off figure and ``runs/signoff.csv``
was not written by it. The next step is to judge the two changes apart at detailed route (the
stubs alone on the old grid, then the grid with the stubs), and the grid's drop at the old pitch
with its north end mended locally instead.

The target check was tried on the first routed top's databases (run record top_route_3) while this
run built: judged on the placed databases, as the requirements set utilization at RTL freeze, the
partition reads 53.09% (limit 53%, compared at 0.1 point) and the trunk 58.25% (limit 58%), both
misses; the final layouts read 54.48% and 64.92%. The summed drop was not measured there, since
that sign-off run of the top had no partition load (its levels check had found no passing run of
the partition on the same GDS).
