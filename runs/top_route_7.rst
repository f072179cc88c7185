Spacing markers at the north-west corner of the trunk: a free site beside the endcaps (not in the flow)
======================================================================================================

Release_8 and release_9 both ended detailed route with 2 M2 metal-spacing markers between a signal
net and ``u_shard1``'s obstruction at the partition's east edge (x = 115.182 um), in the trunk's
north-west corner: release_8 at y = 405.6 and 410.3 um (net ``_11545_``), release_9 at y = 409.50
and 414.49 um (net ``net21808``, from ``place19106`` to the ``bus_out`` output buffer
``output21813``). Each marker box is 13 x 18 nm, from x = 115.182 to 115.195 um: an M2 shape ends
13 nm from the partition's edge. In release_9 the net's M2 wire at y = 414.495 um runs west to
x = 115.209 um, past its via to M3 at x = 115.281 um. The corner holds the output buffers of the
``bus_out`` pins over ``u_shard1``, and in release_9 cells stood against the west endcaps
(x = 115.29 um) along the corner's rows.

Trial: the idea was that pins of cells placed against the endcap gave M2 shapes that reach the
edge. On release_9's global-route database, by hand at 8 threads: fillers removed, a placement
blockage one site wide (0.054 um) beside the endcaps at both ends of every trunk row, detailed
placement (1,593 cells moved), fillers again, a new global route with the flow's layer settings (no
overflow), and the flow's detailed route.

Result: after 33 iterations 4 markers were left, and the route was stopped there: 3 of the same
kind (M2 against ``u_shard1`` at x = 115.182 to 115.195 um, y = 403.25, 409.73 and 412.90 um, nets
``net19112`` and ``net21878``, both short nets between buffers in the corner, one of them an output
buffer's input) and an M3 short with VDD at (117.22, 408.76) um. So the markers do not come from
cells against the endcap: with every cell at least one site away, the router still ran short nets
of the corner on the westmost tracks and ended M2 shapes 13 nm from the partition. The cause left
is the crowding of the corner by the ``bus_out`` buffers and their nets (review finding L6). The
blockage is not in the flow.
