# M2 keep-out along the partitions' vertical edges, added to the global-routed top before detailed
# route (part of the top's route stage).
#
# A VIA23 puts an M2 pad of +-14 nm around its M3 track. Beside the east edge of the west partitions
# (x = 115.182 um) the first M3 track lies at 115.209 um, so a via there leaves its pad's end 13 nm
# from the partition's M2 obstruction, under the 18 nm minimum spacing and the 25 nm end-of-line
# spacing. The router marks such a via only after it has made it and, where the trunk's edge is
# crowded, makes it again: release_12 ended with two such markers on bus_center[373], and release_7,
# release_8 and release_10 with markers of the same kind in the same corner. Here each such track
# (an M2 pad inside the end-of-line spacing of the edge but not over it) gets an M2 obstruction from
# the edge into its pad, which the router treats as a short, and which stops 25 nm short of the pad
# of the next track, so that vias on the next track stay legal. No cell pin lies there: the first
# site column beside a partition holds its end cap.
source $::env(FLOW_DIR)/ege_top/settings.tcl

read_db $::env(GRT_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unit [$block getDbUnitsPerMicron]
set m2 [$tech findLayer M2]
set m3 [$tech findLayer M3]

# the pad's half width on M2 and the end-of-line spacing, from the kit's technology LEF
set via [$tech findVia VIA23]
if {$via eq "NULL"} { error "edge_band: no VIA23" }
set half 0
foreach box [$via getBoxes] {
  if {[$box getTechLayer] eq $m2} { set half [expr {([$box xMax] - [$box xMin]) / 2}] }
}
if {$half <= 0} { error "edge_band: VIA23 has no M2 shape" }
set eol [expr {round(0.025 * $unit)}]

set grid [$block findTrackGrid $m3]
if {$grid eq "NULL"} { error "edge_band: no M3 track grid" }
set tracks [lsort -integer [$grid getGridX]]

set die [$block getDieArea]
set bands 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ege_shard"} continue
  set box [$inst getBBox]
  foreach {edge side} [list [$box xMin] -1 [$box xMax] 1] {
    # edges on the die's boundary face no routing
    if {$edge <= [$die xMin] || $edge >= [$die xMax]} continue
    # the tracks on the outer side of the edge, nearest first
    set outside {}
    foreach x $tracks {
      if {$side > 0 && $x > $edge} { lappend outside $x }
      if {$side < 0 && $x < $edge} { set outside [linsert $outside 0 $x] }
    }
    if {[llength $outside] < 2} continue
    lassign $outside first second
    # gap between the first track's pad and the edge
    set gap [expr {abs($first - $edge) - $half}]
    if {$gap <= 0 || $gap >= $eol} continue
    # the band reaches into the first pad and keeps the end-of-line spacing from the second
    set reach [expr {abs($second - $edge) - $half - $eol}]
    if {$reach <= $gap} { error "edge_band: no room for a band at x = [expr {double($edge) / $unit}] um" }
    if {$side > 0} {
      set x1 $edge
      set x2 [expr {$edge + $reach}]
    } else {
      set x1 [expr {$edge - $reach}]
      set x2 $edge
    }
    odb::dbObstruction_create $block $m2 $x1 [$box yMin] $x2 [$box yMax]
    incr bands
    puts [format "edge_band: %s M2 %.3f to %.3f um, y %.3f to %.3f um (first track's pad %.3f um from the edge)" \
      [$inst getName] [expr {double($x1) / $unit}] [expr {double($x2) / $unit}] \
      [expr {double([$box yMin]) / $unit}] [expr {double([$box yMax]) / $unit}] [expr {double($gap) / $unit}]]
  }
}
puts "edge_band: $bands bands"
write_db $::env(RESULT)
