Spacing markers at the north-west corner of the trunk: an M2 keep-out at the partition's edge (not in the flow)
===============================================================================================================

Release_12 ended detailed route with 2 M2 metal-spacing markers between net ``bus_center[373]`` and
``u_shard1``'s obstruction, at x = 115.182 to 115.195 um, y = 384.28 and 408.69 um. The net runs
on M3 on the first track beside the partition's east edge (x = 115.209 um) from y = 385.14 to
407.66 um and drops at both ends by a VIA23 to an M2 jog to the next free M3 track (x = 115.281 and
115.317 um). The via's M2 pad reaches 14 nm either side of its track, so its west end lies 13 nm
from the partition's M2 obstruction, under the layer's 18 nm spacing and 25 nm end-of-line spacing.
The M4 tracks beside the edge carry the partition's pins, so the router jogs on M2 there.

Trial: the release's route stage from release_12's global-route database at its 14 threads, run
as release_13's route stage (commit d293995), with one step ahead of detailed route. Along each
partition edge whose first M3 track puts a VIA23 pad inside the end-of-line spacing of the edge but
not over it, an M2 obstruction from the edge into that pad, ending 25 nm short of the pad on the
next track. Only the east edges of ``u_shard0`` and ``u_shard1`` qualified: x = 115.182 to
115.206 um over each partition's height. The east partitions' first M3 track already leaves its
pad 31 nm from their edge.

Result: the router made the same via. From the 7th iteration on 4 violations were left, against
release_12's 2 (12 in the 17th and 11 in the 25th, which the next iterations took back to 4). The
4 were the old markers on ``bus_center[373]``, now at y = 384.35 and 408.42 um, and two shorts of
the same pads with the new obstruction. The 25th iteration's report added an M6 end-of-line group
between ``net21926`` and ``net21932`` at (115.38, 409.23) um and an M3 short between ``net21042``
and ``net21123`` at (115.31, 408.65) um, in the same corner. The run was stopped in the 26th iteration. The router takes a short with an
obstruction, as it takes a spacing marker, where the corner leaves the net no legal path. So
the keep-out does not help, and it is not in the flow. The release went on from release_12's route,
whose inputs it left unchanged.

What is left to try is the corner's crowding itself (review finding L6), or an abstract that
blocks only what the partition draws. The partition's own M2 and M3 wires in release_12 reach
x = 115.065 um at most (their centre lines), 117 nm inside its east edge, since its core stands
1 um inside the outline and only the pins' connections come closer. An abstract whose M2 and M3
obstructions end 80 nm inside the outline would still cover every such shape, and would make the
via on the first track legal. Its pad would stand 116 nm from the nearest M2 or M3 that the
partition draws (a wire end or via pad at x = 115.079 um at most).
The abstract is an input of the top's synthesis, so that change redoes every top stage, and it has
not been run. A global-route trial that gives the gcells beside the west partitions' edges less M2
and M3 is recorded separately.
