# timing repair on extracted parasitics of the routed database, then an incremental route
source $::env(FLOW_DIR)/common/views.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/clock.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/route.tcl

read_db $::env(ROUTE_ODB)
if {[info exists ::env(SHARD_SLOW_LIB)]} {
  read_corners [list $::env(SHARD_SLOW_LIB)] [list $::env(SHARD_FAST_LIB)]
} else {
  read_corners
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_layer_parasitics
source $::env(FLOW_DIR)/common/dont_use.tcl
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock ${min_clock_layer}-${max_routing_layer}
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# the global router's estimates missed hold on the extracted clock tree
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(RESULT).spef
read_spef $::env(RESULT).spef
report_worst_slack -max
report_worst_slack -min
report_tns -min

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
detailed_placement {*}$detail_place_args

# new and moved cells lose the wires of all their nets, which are then routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"

if {[info exists ::route_over_partitions] && $::route_over_partitions} {
  [[ord::get_db] findMaster ege_shard] setType CORE
}
global_route -end_incremental
if {[info exists ::route_over_partitions] && $::route_over_partitions} {
  [[ord::get_db] findMaster ege_shard] setType BLOCK
}
detailed_route -output_drc $::env(DRC_REPORT) -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose

source $::env(FLOW_DIR)/common/stage_checks.tcl
check_macros_legal
check_supplies_connected
write_db $::env(RESULT)
