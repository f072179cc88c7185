# cell counts by flavour and kind of a database: MIX_ODB names it
read_db $::env(MIX_ODB)
set counts {L 0 R 0 SL 0}
set total 0
set flops 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set name [$master getName]
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} continue
  incr total
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    dict incr counts $flavour
  }
  if {[string match SDFH* $name] || [string match DFF* $name]} {
    incr flops
  }
}
puts [format "cells %d, flops %d, area %.1f um2" $total $flops $area]
dict for {flavour count} $counts {
  puts [format "flavour %s: %d cells, %.1f%%" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
}
