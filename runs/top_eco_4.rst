Routed ECO at the top: register flavour on the last setup paths
================================================================

Release_8's routed ECO left setup at -6.55 ps on 3 endpoints, all from
``u_ingress.g_lane[3].shard[0]`` to ``g_issue[1].u_issue_queue`` (``g_entry[1].hash[11]``,
``g_entry[5].hash[11]`` and ``lk_hash[11]``). Read on release_8's final database with sign-off's
slow extraction (``report_checks`` at the slow corner), the worst path is:

.. list-table::
   :header-rows: 1

   * - part
     - delay
   * - launch clock arrival (propagated)
     - 412.2 ps
   * - clock to QN of the launch register, ``SDFHx1_ASAP7_75t_L``
     - 77.5 ps
   * - flight south: three buffers (BUFx6f, BUFx12f, BUFx12f, all SLVT) and their wires
     - 167.7 ps
   * - hash and lane select from the first rebuffer on: 21 cells, every one SLVT
     - 708.2 ps
   * - capture clock arrival, less 30 ps uncertainty, plus 26.8 ps reconvergence pessimism
     - 1382.2 ps
   * - setup of the capture register, ``SDFHx1_ASAP7_75t_L``
     - 23.1 ps
   * - slack
     - -6.5 ps

Every gate on the path was already in the fastest flavour after the ECO's 81 threshold-voltage swaps.
The two registers were not: the flow keeps every scan flop dont_use, so that no repair picks one, and
the resizer's swaps never touch them. A scan flop's flavour keeps its footprint, pins and wires, so it
can change on the routed database as the gates' swaps do.

The change
----------

``flow/common/eco.tcl`` now ends its swap repair with ``eco_register_swaps``: up to three rounds, each
taking the startpoint and endpoint registers of every path still below 0 ps of setup, in the R or L
flavour, and giving each the SLVT flavour of the same cell. A swap is undone when the worst setup
slack falls or when the worst hold slack through the register's data pins drops below 10 ps (or below
what it had, if that was less). The swaps go into the ECO's swap list, which ``eco_swaps.tcl`` puts
on the routed database; that script now splits each line on white space only, because the registers'
names keep their backslashes (``g_issue\[1\]...``), which Tcl's list reading would drop.

The trial
---------

The changed ``eco.tcl`` ran by hand at 4 threads on release_8's routed database and its ECO
extraction (the inputs of release_8's ECO stage), with the same settings as the flow's top ECO
(``ECO_HOLD_MARGIN=0``), and the swap list then went on the routed database with ``eco_swaps.tcl``.

.. list-table::
   :header-rows: 1

   * - figure
     - release_8's ECO
     - trial
   * - gate swaps by the resizer
     - 81
     - 81 (the same)
   * - registers swapped to SLVT
     - 0
     - 4 (the launch register and the three capture registers), none undone
   * - setup WNS, slow corner, ECO extraction
     - -6.55 ps (3 endpoints below 0)
     - +10.48 ps (worst now ``g_issue[3].u_issue_queue.lk_hash[51]``)
   * - hold WNS, fast corner
     - +2.38 ps
     - +2.38 ps

Sign-off's setup on release_8 (-6.547 ps) was equal to the ECO's figure on the same path, but the
trial's figure has not been read by sign-off. Four flops more in SLVT leave the share of SLVT cells
where it was (16.13% at the top in release_8, limit 25%). The first release run with the change is
release_9.
