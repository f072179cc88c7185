Top global route with critical nets on low-resistance layers
============================================================

The top's worst setup paths at global route run from the ingress registers that take the shard
bits, placed below the id pins at the north edge, to the Feistel hash of the issue queues, about
280 um further south. In release_2 the path from ``u_ingress.g_lane[1].shard[0]`` to
``g_issue[3].u_issue_queue.lk_hash[17]`` crossed the trunk through three buffers at y = 417, 272
and 186 um, and one of them alone took 135 ps with its wire. The global router put these nets on
whatever layers had room, with no regard to their slack.

The global-route stage was run again on the tree of release_2 (the same database as release_3's)
with the first global route given ``-critical_nets_percentage 10 -resistance_aware``, so that the
tenth of the nets with the least slack are routed on the layers of least resistance. Everything
else in the stage was unchanged. Both runs used 4 threads; the run without the options repeated
release_2's figures to the picosecond, so the stage does not depend on the thread count.

.. list-table:: slow corner setup, fast corner hold, on global-route parasitics, in ps
   :header-rows: 1

   * - global route
     - setup WNS before repair
     - setup WNS
     - setup TNS
     - failing endpoints in the repair's last line
     - hold
     - wire length
   * - as in release_2
     - -96.1
     - -39.7
     - -8,194
     - 841
     - +15.0
     - 1,240,363 um
   * - critical nets on low-resistance layers
     - -202.3
     - -19.8
     - -608
     - 369
     - +15.0
     - 1,235,062 um

Both runs ended without overflow. Before repair the new route read worse (-202.3 ps at a gate
copy's enable in the gradient queue), since the first route has no slack of its own to go by and
other nets gave up the upper layers. The repair on the new route ended 20 ps better, and TNS fell
to a thirteenth. The worst path is the same shard-bit path; its longest buffer stage fell from 135
to 94 ps. Layer usage moved little (M6 15.5% to 16.2%, M7 40.4% to 39.7%, M2 38.2% to 37.0%).

The option is now set for the top only (the partition's flow is unchanged). Its effect on detailed
route, on the routed extraction and at sign-off has not been measured yet.
