Top route with the spine and the partition's tree in its views
==============================================================

The top was taken from the placement of run top_place_8 through the clock tree of run record
top_cts_3, global and detailed route (run top_route_2, commit 92b092a for the flow, the build of
this record). Timing repair ran after the tree and at global route again.

Clock tree
----------

::

   cts: 214 clock gates, 1299 copies at their registers
   clock spine: 4 stages to the centre at 215.5 um, 2 partition rows, 8 taps for 4014 sinks
   clock spine: the partitions' registers 235.3 ps after their clock pin
   clock spine: 7 delay buffers of 13.4 ps, registers 5.1 ps after the partitions' registers

Repair after the tree found 1,909 setup and 9,518 hold endpoints failing and inserted 147 buffers
for setup and 11,452 for hold, most of them on input ports. A port's budget counts from a reference
register near the mean arrival, and the derates (0.95 and 1.05) act on the whole of both clock paths
with no common path taken back, so every input with a minimum delay of zero misses hold by the spread
between the reference and its capturing register (about 50 to 80 ps), and its maximum budget loses
the same. The stage took 52 minutes.

Global route
------------

With M7 kept out over the partitions' inner parts, global route ends without overflow after seven
extra iterations (was 310 gcells in run top_route_1):

::

   M6              991737        143719           14.49%             0 /  0 /  0
   M7             1184034        475336           40.15%             0 /  0 /  0
   Total          5279574       1912295           36.22%             0 /  0 /  0

Repair at global route left 27 setup endpoints, all in the ingress: ``id_data`` to
``u_ingress.lane_onehot``, the shard hash of the arriving ID before the first register (about
470 ps of XOR gates behind a 500 ps input budget and two hold buffers). With placement parasitics
the stage's database reads -157.3 ps (TNS -2.9 ns, 28 endpoints); the stage's own report on
global-route parasitics reads -180.6 ps and a TNS of -168 ns, which was not explained.

Detailed route
--------------

Detailed route started from 36,423 violations after the first pass and was at 12 after 20
optimization iterations and about 105 minutes, oscillating between 12 and 22 over the last five,
when it was stopped to land this state. No routed top database exists yet, so extraction, the ECO,
stream-out, the sign-off run, flat timing on extracted parasitics, the routed top's gate simulations
and the target check have not run on the top.
