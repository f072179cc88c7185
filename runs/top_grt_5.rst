Trial top_grt_5: a shorter flow hold budget on every core input
================================================================

Cause (run record release_10): flat timing counts the partitions' registers in the mean clock
arrival from which the port budgets count, and at the fast corner those registers clock 13.5 to
22.2 ps before the spine's. The flat reference is therefore earlier than the top's, and release_10
missed shift-mode hold flat by 5.95 ps at ``fetch_credit[2]`` while the top's sign-off met it. The
flow already gave ``bus_in`` a hold budget 20 ps shorter for the same reason.

Change tried (commit db4d0b9): the flow's func SDC (``EGE_SCAN_FREE`` set) gave every core input,
``id_*``, ``grad_*``, ``fetch_credit``, ``bus_in`` and the core chains' ``scan_in``, a minimum input
delay of -20 ps.

Run: a scratch clone at 8 threads, placement, tree and global route of the top on the release_10 RTL,
with the partition of release_11's layout. Placement and the tree repeat release_10's (port window
193 to 3 registers with 50 buffers, as in run record top_cts_9). The flow's WNS at the core clock:

.. list-table::
   :header-rows: 1

   * - stage
     - release_10
     - this trial
   * - tree, WNS / hold, ps
     - +0.78 / +8.4
     - -1.13 / +8.47
   * - tree, hold buffers (scan input, port, functional)
     - 1,452 (671, 741, 40)
     - 2,007 (761, 1,206, 40)
   * - global route, WNS / hold, ps
     - -16.22 / +10.0
     - -110.79 / +1.73
   * - global route, hold buffers
     - 1,575 (773, 748, 54)
     - 2,145 (866, 1,210, 69)

Global route had no overflow. Its worst path is an input path::

   grad_data[26] (in)            980.74
   hold26133/Y (BUFx2_ASAP7_75t_R) 1043.35
   hold24887/Y (BUFx2_ASAP7_75t_R) 1087.00
   hold26134/Y (BUFx2_ASAP7_75t_R) 1162.68
   input21198/Y (BUFx2_ASAP7_75t_L) 1284.32   (31.1 fF, 208.1 ps slew)
   hold24888/Y (BUFx2_ASAP7_75t_R) 1419.90
   u_grad_dispatch.g_lane[0].value[26]$_DFF_P_/D   -110.79 slack (VIOLATED)

The report also listed 38 pins over the 320 ps slew limit at SS (worst 462.5 ps at
``place18357/A``).

Result: the shorter budget on the id and gradient inputs adds about 460 hold buffers on their paths,
whose 500 ps input budget leaves no room for them. Flat timing met those inputs' hold in release_10,
so the flow keeps the shorter budget on ``fetch_credit`` and ``bus_in`` only (commit 3b29cbe); that
version was not run apart from release_11.

The same trial first stopped in the top's placement on the new unconstrained-endpoint check, at the
fabric domain's synchronizer of ``core_rst_n`` (an asynchronous input with no launching clock), and
the partition's placement had stopped on 3,356 SE pins before the check held the mode pins low;
commits b718cc4 and 8610d5e mend both.

Slew at this stage: the 38 pins over the limit lie on a few nets, each driven by a placement buffer
(BUFx2, LVT) that repair had left, for example ``net18353`` from ``place18358`` at (156.4, 406.6) um
to 9 loads between 341 and 393 um, 41.1 fF of wire, 462.5 ps at ``place18357/A``; release_10's routed
miss, ``net18479`` from ``place18484`` at (156.4, 410.4) um, was of the same kind. The stage runs
``repair_design`` before its timing repair only. On this stage's database, by hand, one more
``repair_design -slew_margin 20 -cap_margin 20`` on the global-route wires found 53 slew violations,
resized 7 cells and inserted 55 buffers in 51 nets, after which no pin was over the limit. The global
route stage now ends its repairs with that pass (commit named in ``runs/runs.csv``, release_11).
