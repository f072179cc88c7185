# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6; the M6 straps are the partition's supply pins. They end at
# the core edge, short of the signal pins on M6 at the outline
define_pdn_grid -name shard -voltage_domains CORE -pins M6
add_pdn_stripe -grid shard -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid shard -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 0.30
add_pdn_stripe -grid shard -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset

# rail ends beside the memories: the rails stop at the halo and are fed from one side, so a row end that
# the regular pairs leave more than half a pitch away gets a pair 0.3 um inside it. West of the tables the
# rows ended 5.0 um from the last pair, and the tree's top buffers there drew 7.87 mV on VSS (run record
# shard_ir_1)
set core [[ord::get_db_block] getCoreArea]
set core_west [expr {[$core xMin] / 1000.0}]
set core_east [expr {[$core xMax] / 1000.0}]
set pair_width [expr {2 * $strap_width + $strap_spacing}]
set segments {}
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  set segment [list [expr {[$box xMin] / 1000.0}] [expr {[$box xMax] / 1000.0}]]
  if {[lsearch -exact $segments $segment] < 0} {
    lappend segments $segment
  }
}
set end_pairs {}
foreach segment $segments {
  lassign $segment west east
  set inside {}
  for {set x [expr {$core_west + $strap_offset - $strap_width / 2}]} {$x + $pair_width <= $core_east} \
      {set x [expr {$x + $strap_pitch}]} {
    if {$x >= $west && $x + $pair_width <= $east} {
      lappend inside $x
    }
  }
  if {$west > $core_west + 0.1 && (![llength $inside] || [lindex $inside 0] - $west > $strap_pitch / 2)} {
    lappend end_pairs [expr {$west + 0.3}]
  }
  if {$east < $core_east - 0.1 && (![llength $inside] || $east - [lindex $inside end] - $pair_width > $strap_pitch / 2)} {
    lappend end_pairs [expr {$east - 0.3 - $pair_width}]
  }
}
foreach x [lsort -real -unique $end_pairs] {
  set offset [format %.3f [expr {$x - $core_west + $strap_width / 2}]]
  puts "pdn: M5 pair beside the memories at x = [format %.3f $x] um"
  add_pdn_stripe -grid shard -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset $offset -number_of_straps 1
}

add_pdn_stripe -grid shard -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid shard -layers {M1 M2}
add_pdn_connect -grid shard -layers {M2 M5}
add_pdn_connect -grid shard -layers {M5 M6}

# the memories bring their supply on M4 stripes across their width
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeram_256x128 -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
