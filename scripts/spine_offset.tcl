# the spine's balance in one corner: the top's registers' mean clock arrival against each partition's
# clock pin arrival plus the partition's own mean register arrival in that corner (its abstract's
# insertion file); one corner a session, so that no corner's delays reach another's
source $::env(FLOW_DIR)/common/views.tcl
set corner $::env(CORNER)

source $platform_dir/liberty_suppressions.tcl
foreach file [kit_libs [dict get {slow SS fast FF} $corner]] {
  read_liberty $file
}
read_liberty $::env(SHARD_LIB)
read_db $::env(TOP_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  set_layer_parasitics
  estimate_parasitics -placement
}

set handle [open $::env(SHARD_INSERTION)]
set insertion [string trim [read $handle]]
close $handle

set registers [mean_clock_arrival core_clk]
puts [format "spine_offset: %s registers' mean arrival %.1f ps, partitions' own %.1f ps" $corner $registers $insertion]
set count 0
foreach inst [get_cells -filter "ref_name == ege_shard"] {
  set pin [get_pins [get_full_name $inst]/core_clk]
  # both derated edges, as the mean arrival of registers takes them
  set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  puts [format "spine_offset: %s %s pin %.1f ps, registers %.1f ps after the partition's registers" \
    $corner [get_full_name $inst] $arrival [expr {$registers - $arrival - $insertion}]]
  incr count
}
if {$count != 4} {
  error "spine_offset: $count partitions found, 4 expected"
}
