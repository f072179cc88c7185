Partition with its clock gates at the leaves
============================================

The partition's clock-pin slew at the typical corner had missed its 60 ps limit with three tree
settings (run shard_signoff_4: 65.7 ps on 4 of 3,322 pins, a leaf buffer of a gated group in the
accumulator driving a long wire). The top's copies of its clock gates at the leaves (run record
top_cts_3) were given to the partition too: 34 gates became 404, in ICGx4 cells of the fastest
flavour, and the tree builder builds the ungated tree alone.

::

   cts: 34 clock gates, 370 copies at their registers

The whole sign-off run (shard_signoff_5, on a clean clone of the flow with this setting, every stage
from the clock tree on rebuilt) gives:

=============================  ==================  ==================
figure                         shard_signoff_4     shard_signoff_5
=============================  ==================  ==================
clock-pin slew, TT             65.7 ps (4 pins)    27.8 ps
port skew, SS                  40 ps               28.8 ps
registers' mean arrival, SS    235.3 ps            151.9 ps
setup, SS                      +12.3 ps            +8.7 ps
hold, FF                       +9.7 ps             -0.73 ps (1 endpoint)
static drop, VSS               0.64%               0.64%
power                          51.7 mW             52.7 mW
=============================  ==================  ==================

::

   FAIL  slack        34 of 36 items passed
   slack hold/func/FF -0.000729 ns (at least 0), lk_hash[53] to u_lookup.probe_key[53]$_DFF_P_/D
   clocks slew/func/TT pass 27.763 ps (at most 60); 0 of 3322 pins over
   SIGNOFF FAIL ege_shard (not signed off): 25 passed; failed: slack, clocks, record

The clocks check failed only on the pending row of the old slew miss, which nothing fails under any
more, and record because the run was not recorded (its figures differ from run shard_signoff_4's).
The slew row is gone from signoff/pending, and the hold miss stands there. The routed stage swaps
threshold voltages for setup and repairs no hold, so the 15 ps hold margin of the earlier stages was
used up on this path; hold repair in that stage is the next step. The top's views of this partition
have a tree 83 ps shorter, which lowers the top's latency too; the top has not been rebuilt on them.
