# boxes of a database for its picture: BOXES_ODB in, BOXES_OUT out (one "kind x1 y1 x2 y2" a line, um)
read_db $::env(BOXES_ODB)
set block [ord::get_db_block]
set out [open $::env(BOXES_OUT) w]
proc box_line {out kind box} {
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
}
box_line $out die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    box_line $out macro [$inst getBBox]
  } elseif {[string match TAPCELL* [$master getName]] || [string match FILL* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  } elseif {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
    box_line $out flop [$inst getBBox]
  } else {
    box_line $out cell [$inst getBBox]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      box_line $out pin $box
    }
  }
}
close $out
