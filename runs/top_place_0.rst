Top placement, trial with the first spine RTL
=============================================

A trial of the top-level stages on the first spine RTL (first hash, 16-deep gradient queues), with the partition abstract of the first placement and a trunk of 46.4 um.

Global placement and repair reached a worst setup slack of -305 ps at the slow corner (TNS -33.1 ns over 214 endpoints, ideal clocks). Every one of the worst paths ends at the ingress register's shard bits::

   0*  WNS -387.560  411 endpoints  u_ingress.g_lane[3].fold[0]$_DFF_P_/D
   final WNS -305.315  214 endpoints  u_ingress.g_lane[3].fold[0]$_DFF_P_/D

The shard bits are a parity tree of the whole ID, computed before the ingress register within the 500 ps input budget. With the ID pins spread over 150 um of the north edge, west of the trunk, each tree first gathered its bits over up to 100 um of wire. The pin plan now puts the 264 ID pins over the trunk itself (34 um at 0.128 um), with results to the west, gradients to the east and the registered bus outputs on the outer sides.

Legalization then failed on three long-wire buffers that repair had put in the north channel, further than the legalizer's default reach from the trunk rows. The top's detailed placement now has a reach of 160 by 60 um, which pulls such buffers back into the trunk.

Second trial, revised hash and ID pins over the trunk
----------------------------------------------------

With the revised hash, the 12-deep gradient queues and the ID pins over the trunk, the same stages reached a worst setup slack of -121 ps after repair (TNS -5.97 ns over 392 endpoints), against -305 ps before::

   0*    WNS -421.371  2605 endpoints  id_ready[2]
   1300* WNS -120.937  2605 endpoints  u_ingress.g_lane[3].shard[1]$_DFF_P_/D
   final WNS -120.648   392 endpoints  id_ready[2]

The worst paths are now the ready outputs and the shard bits of the ingress register. The stage then stopped at its own supply check: 18,906 supply pins of the buffers that repair had added were on no net, since the stage ran global_connect only at the floorplan. Both levels' placement stages now connect supplies after repair, and the partition's stage runs the same macro and supply checks as the top's.
