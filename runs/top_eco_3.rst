Routed ECO at the top: the DRT-1231 retry, and sizing blocked by RSZ-0074
==========================================================================

Run record top_route_6 ended with the routed ECO stopped on DRT-1231 (``Pin
u_result_store.entry_lookup\[3151\]$_DFF_P_/D does not have access point``) after its hold repair had
added 5 buffers, and with one retry by hand, the failing pin's net taken up first, that got past the
error. Setup there was -31.3 ps on 14 endpoints after the ECO's 233 threshold-voltage swaps, led by
``id_ready[0]``. This record covers the retry as a flow step and the trials that tried to let the
routed ECO size and buffer as well. All trials ran on top_route_6's routed database and its
extraction at 6 threads, with a scratch copy of ``flow/common/eco.tcl``; none of them changed the
flow except the retry.

The retry (in the flow)
-----------------------

``flow/common/eco_retry.sh`` runs the ECO session and reads its log. When the session stops on
``[ERROR DRT-1231] Pin P does not have access point``, it runs the session again from the routed
database with ``ECO_DESTROY_PINS`` naming every such pin so far; ``eco.tcl`` then takes up the wires
of each named pin's net after the hold repair and before the incremental global route closes, so
that the router routes those nets anew. At most four attempts; the same pin twice, an unreadable
DRT-1231 line or any other error ends the stage with a failure. Both levels' ECO stages use it.
``tests/flow/eco_retry_test.sh`` (a CI step) runs it on stand-in commands that print the router's
line as it was written in top_route_6, and fails on a copy of the script that does not retry.

The evidence that the retry helps is one case: top_route_6's retry with that pin's net taken up
passed pin access and routed on, with 6, 5, 4 and then 2 violations over 43 iterations of its
incremental route, and was stopped unfinished. Whether the markers left at its end would be the
route's own 8 is not known.

Sizing and buffering on the routed top (not in the flow)
---------------------------------------------------------

After the swaps (identical to top_route_6's: -43.38 ps to -31.27 ps, 233 cells) the scratch ECO ran
the resizer's other repairs:

.. list-table::
   :header-rows: 1

   * - trial
     - what ran after the swaps
     - result
   * - 1
     - ``repair_design -slew_margin 20 -cap_margin 20``
     - stopped at once: ``[ERROR RSZ-0074] Failed to build tree from global routes for pin
       'place21503/Y' and net 'net21498' ... found route to 2 pins, expected 45``
   * - 2
     - ``repair_timing -setup`` with sizing, pin swaps, buffering and load splitting
     - stopped on its first move: RSZ-0074 at ``place20128/Y`` (net20123, route to 1 of 3 pins),
       the long-wire buffer on the ``id_ready[0]`` path
   * - 3
     - as 1, with ``estimate_parasitics -placement`` before and after the incremental global route
       opens, and the extraction read again
     - the same error at the same net: while a global route is open the resizer estimates the nets
       that it changes from the global routes
   * - 4
     - as 1, with a full ``global_route`` before the incremental one
     - the same error at the same net
   * - 5
     - as 1, without any global route open
     - the threshold-voltage swap before it crashed in ``odb::dbInst::swapMaster`` (exit 139), the
       crash that made the flow open a global route for its swaps
   * - 6
     - as 1, with each net that stops it set ``dont_touch`` and the repair started again
     - 56 nets in about five minutes, from 2 to 63 pins, most of them in the trunk; stopped

So on the routed top, the global routes that the incremental global route holds reach only part of
the pins of many nets, and the resizer stops on the first such net that it touches. The resizer's
and the global router's sources are not on this machine, so the cause inside them is not known. The
design's own data offers no way round it that was found: a fresh global route gives the same
routes, and leaving every such net untouched would leave the long-wire nets that need the repair.

What follows for the flow:

- The routed ECO keeps the threshold-voltage swaps and the hold buffers, now with the DRT-1231
  retry; it does not size or buffer for setup or slew.
- The step that moves a load off a hold buffer when the load's setup fails and its hold has room
  (trial step, same scratch ECO) moved nothing: after the swaps no hold buffer sits on a path under
  the 10 ps setup margin. It is not in the flow.
- The paths that the ECO can't fix must close before detailed route (run record top_ports_1).

Clearing the router's last markers (not in the flow)
----------------------------------------------------

Release_7's detailed route ended with 13 metal-spacing markers between 8 signal nets and VSS
shapes on M3 or the placed partition ``u_shard1`` on M2 (run record release_7). A scratch script
read the routed database, took up the wires of those 8 nets (their guides kept, 5 to 101 each) and
ran ``detailed_route`` at 6 threads, with no global route. The router's first pass worked over the
whole top and ended with 318 violations; in the next pass it stopped on DRT-1231 at the scan-enable
pins of ``u_result_store.entry_lookup[852]`` and ``[3213]``, registers that no taken-up net touches.
So the markers can't be cleared after routing this way either; the retry of the flow's ECO would
meet the same stop.
