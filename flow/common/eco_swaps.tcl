# the routed database with the routed ECO's threshold-voltage swaps, one "instance master" a line
read_db $::env(ROUTE_ODB)

set block [ord::get_db_block]
set handle [open $::env(SWAPS)]
set swaps [split [string trim [read $handle]] \n]
close $handle
foreach swap $swaps {
  if {$swap eq ""} continue
  # names keep their backslashes, so the line is split on white space only
  lassign [regexp -all -inline {\S+} $swap] name master
  set inst [$block findInst $name]
  set cell [[ord::get_db] findMaster $master]
  if {$inst eq "NULL" || $cell eq "NULL"} {
    error "eco_swaps: $name or $master not found"
  }
  $inst swapMaster $cell
}
puts "eco_swaps: [llength $swaps] cells swapped"

write_db $::env(RESULT)
