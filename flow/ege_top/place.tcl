source $::env(FLOW_DIR)/common/views.tcl
source $::env(FLOW_DIR)/ege_top/settings.tcl

read_db $::env(FLOORPLAN_ODB)
read_corners [list $::env(SHARD_SLOW_LIB)] [list $::env(SHARD_FAST_LIB)]
read_sdc $::env(SDC)
set_layer_parasitics
source $::env(FLOW_DIR)/common/dont_use.tcl

# the ingress registers that take the shard bits stand at the north end of the trunk, each lane's below
# its id pins, and are held there through global placement so that the hash follows them: placed freely
# they followed the issue queues to the trunk's middle, 200 um from the pins, and the wires of the hash
# took 120 ps of the 500 ps input budget (run record top_route_3)
set block [ord::get_db_block]
set trunk_top [tcl::mathfunc::max {*}[lmap row [$block getRows] {[$row getBBox] yMax}]]
set lane_x {}
foreach bterm [$block getBTerms] {
  if {[regexp {^id_data\[(\d+)\]$} [$bterm getName] -> bit]} {
    dict lappend lane_x [expr {$bit / 64}] [[$bterm getBBox] xCenter]
  }
}
set held {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_ingress\.lane_onehot\[(\d+)\]} $name -> bit]} {
    set lane [expr {$bit / 4}]
  } elseif {![regexp {^u_ingress\.(?:lane_valid\[|g_lane\[)(\d)\](?:\.shard|\.parity|\$)} $name -> lane]} {
    continue
  }
  set xs [dict get $lane_x $lane]
  set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
  $inst setLocation $x [expr {$trunk_top - 2 * [[$inst getMaster] getHeight]}]
  $inst setPlacementStatus FIRM
  lappend held $inst
}
puts "place: [llength $held] ingress registers held below the id pins"

# global placement in the trunk, timing driven
global_placement -density $place_density -timing_driven -routability_driven -pad_left 1 -pad_right 1
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# chains by location: four in the core domain, one in the fabric domain
source $::env(FLOW_DIR)/common/scan_stitch.tcl
stitch_chains [list \
  [list core_clk {scan_in[0] scan_in[1] scan_in[2] scan_in[3]} {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}] \
  [list hclk {scan_in[4]} {scan_out[4]}]] 20.0

# a buffer at every port, which timing repair must keep
buffer_ports -inputs -outputs

# the design as frozen, before any repair, for the utilization target
write_db $::env(FREEZE_RESULT)

# electrical repair and a first timing repair
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0 -skip_last_gasp -skip_buffer_removal
# repair may leave a long-wire buffer out in a channel; it is pulled back into the trunk
detailed_placement -max_displacement {160 60}
optimize_mirroring
# the buffers that repair added take their supplies
global_connect
check_placement -verbose

source $::env(FLOW_DIR)/common/stage_checks.tcl
check_constrained
check_macros_legal
check_supplies_connected

estimate_parasitics -placement
source $::env(FLOW_DIR)/common/report_timing.tcl
report_stage_timing
write_db $::env(RESULT)
