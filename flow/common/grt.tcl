# global route, then repair on global-route parasitics and antenna repair
source $::env(FLOW_DIR)/common/views.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/clock.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/route.tcl

read_db $::env(CTS_ODB)
if {[info exists ::env(SHARD_SLOW_LIB)]} {
  read_corners [list $::env(SHARD_SLOW_LIB)] [list $::env(SHARD_FAST_LIB)]
} else {
  read_corners
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_layer_parasitics
source $::env(FLOW_DIR)/common/dont_use.tcl

# strip left to the top on M6 along the pin edge, short of the pins themselves
if {[info exists top_strip_width]} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set edge [$die xMax]
  odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer M6] \
    [expr {$edge - round($top_strip_width * 1000)}] [$die yMin] [expr {$edge - 400}] [$die yMax]
}

# the top's own layers kept out over the partitions' inner parts, beyond their open strips
if {[info exists partition_keepout_layers]} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set strip [expr {round($partition_strip * 1000)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    if {[$box xMax] <= $middle} {
      set x1 [$box xMin]
      set x2 [expr {[$box xMax] - $strip}]
    } else {
      set x1 [expr {[$box xMin] + $strip}]
      set x2 [$box xMax]
    }
    foreach layer $partition_keepout_layers {
      odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $layer] $x1 [$box yMin] $x2 [$box yMax]
    }
  }
}

set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock ${min_clock_layer}-${max_routing_layer}
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
# less M2 and M3 in the gcells beside the west partitions' east edges, whose first M3 track has no
# legal via to M2: with the edge's gcells as full as the rest, detailed route ran a net on that track
# and left two spacing markers against the partition (run record top_grt_6)
if {[info exists edge_column_adjustment]} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set unit [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    if {[$box xMax] > $middle} continue
    set x1 [expr {double([$box xMax]) / $unit}]
    set region [list $x1 [expr {double([$box yMin]) / $unit}] [expr {$x1 + $edge_column_width}] [expr {double([$box yMax]) / $unit}]]
    foreach layer {M2 M3} {
      set_global_routing_region_adjustment $region -layer $layer -adjustment $edge_column_adjustment
    }
  }
}
# the global router alone sees the partitions as plain cells, and only while it runs
proc partitions_as_cells {on} {
  if {![info exists ::route_over_partitions] || !$::route_over_partitions} return
  set master [[ord::get_db] findMaster ege_shard]
  $master setType [expr {$on ? "CORE" : "BLOCK"}]
}

pin_access
partitions_as_cells 1
set global_route_args {}
if {[info exists critical_nets_percentage]} {
  lappend global_route_args -critical_nets_percentage $critical_nets_percentage -resistance_aware
}
global_route -congestion_iterations 30 -congestion_report_file $::env(CONGESTION_REPORT) -verbose {*}$global_route_args
partitions_as_cells 0

# repair on global-route parasitics
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement {*}$detail_place_args
partitions_as_cells 1
global_route -end_incremental
partitions_as_cells 0

estimate_parasitics -global_routing
if {![info exists skip_timing_repair]} {
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_buffer_removal
  repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_args
}
# slew once more on the same wires: after the timing repair, placement buffers (BUFx2) were left
# driving 8 or 9 loads 45 to 65 um away at up to 462 ps (run record top_grt_5), which the routed ECO
# can only swap (release_10: 390 ps routed on such a net); a second pass fixed all 53 pins there
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement {*}$detail_place_args
partitions_as_cells 1
global_route -end_incremental
partitions_as_cells 0

repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose

# fill and decap go in ahead of detailed routing, so that the router sees them
filler_placement $fill_cells
check_placement -verbose
global_connect

source $::env(FLOW_DIR)/common/stage_checks.tcl
check_constrained
check_macros_legal
check_supplies_connected

estimate_parasitics -global_routing
source $::env(FLOW_DIR)/common/report_timing.tcl
report_clock_skew
report_stage_timing
write_db $::env(RESULT)
