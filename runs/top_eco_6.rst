Trial top_eco_6: release_11's last hold miss met by a register swap
==================================================================

Release_11's top sign-off missed hold at FF by 0.062 ps in both modes on one path: a scan path from
``g_issue[1].u_issue_queue.lk_hash[32]`` (SDFHx1_ASAP7_75t_L) through the hold buffers ``hold23731``,
``hold22789`` and ``hold23732`` (BUFx2, RVT) to the SI pin of
``g_issue[0].u_issue_queue.lk_hash[56]``. The routed ECO's own extraction had read it at +0.03 ps,
above the top's ECO hold margin of 0 ps, so its hold repair added no buffer there. Timed with
sign-off's extraction, every path from the launching register's output keeps 685.0 ps of setup.

Fix tried, by hand in a scratch copy of release_11's final database: the launching register takes
the RVT flavour of its own cell (SDFHx1_ASAP7_75t_R), applied by ``flow/common/eco_swaps.tcl`` from a
one-line swap list, which keeps the footprint, the pins and the wires. Then
``signoff run signoff/ege_top.toml --only slack`` on that database:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 262 s
   figures: period_ns=1 setup_slack_ns=0.007992 hold_slack_ns=0.00129

Setup +7.99 ps and hold +1.29 ps, both modes at every corner. The GDS was not written again and no
other check was run on the swapped database.

Not in the flow yet. A procedure in the routed ECO that swaps each register launching a hold path
still under the margin, keeping 50 ps of setup at its outputs, was tried on the same database in a
session of the flow's mode: it swapped 7 of 9 such registers and read hold +3.26 ps, but the session's
worst setup then read -1,068.4 ps while ``report_checks`` showed +8.56 ps as before. That difference
was not traced, so the procedure was left out.
