# repair on the database that went into detailed route, timed with the first route's extracted
# parasitics, then a route from the updated guides; an incremental detailed route of the routed top
# stops on DRT-1231 at pins of nets it did not touch (run record top_eco_2)
source $::env(FLOW_DIR)/common/views.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/clock.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/route.tcl

read_db $::env(GRT_ODB)
if {[info exists ::env(SHARD_SLOW_LIB)]} {
  read_corners [list $::env(SHARD_SLOW_LIB)] [list $::env(SHARD_FAST_LIB)]
} else {
  read_corners
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_layer_parasitics
source $::env(FLOW_DIR)/common/dont_use.tcl

# each corner reads the extraction by name: read once, without a corner, it left the
# fast corner's hold at +10.9 ps on a path that sign-off read at -3.1 ps (run record release_9)
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)
report_worst_slack -max
report_worst_slack -min
report_tns

set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock ${min_clock_layer}-${max_routing_layer}
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental

remove_fillers
set before [llength [[ord::get_db_block] getInsts]]
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set masters $inst [$inst getMaster]
  }
}

# slew and capacitance on the extracted wires, then setup with every move, then hold
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_args

# only new and resized cells move
set locked {}
dict for {inst master} $masters {
  if {[$inst getMaster] eq $master} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement {*}$detail_place_args
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "eco_reroute: [expr {[dict size $masters] - [llength $locked]}] cells resized, [expr {[llength [[ord::get_db_block] getInsts]] - $before}] new"

# the global router alone sees the partitions as plain cells, as in the global route stage
set over_partitions [expr {[info exists route_over_partitions] && $route_over_partitions}]
if {$over_partitions} {
  [[ord::get_db] findMaster ege_shard] setType CORE
}
global_route -end_incremental
if {$over_partitions} {
  [[ord::get_db] findMaster ege_shard] setType BLOCK
}
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose

filler_placement $fill_cells
check_placement -verbose
global_connect

source $::env(FLOW_DIR)/common/stage_checks.tcl
check_constrained
check_macros_legal
check_supplies_connected

source $::env(FLOW_DIR)/common/report_timing.tcl
report_stage_timing
write_db $::env(RESULT)
