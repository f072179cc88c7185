# clock tree, then timing repair against the port budgets that follow the tree
source $::env(FLOW_DIR)/common/views.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/clock.tcl

read_db $::env(PLACE_ODB)
if {[info exists ::env(SHARD_SLOW_LIB)]} {
  read_corners [list $::env(SHARD_SLOW_LIB)] [list $::env(SHARD_FAST_LIB)]
} else {
  read_corners
}
read_sdc $::env(SDC)
set_layer_parasitics
source $::env(FLOW_DIR)/common/dont_use.tcl

repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -root_buf $cts_root_buffer -buf_list $cts_buffers {*}$cts_extra_args

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_clock_latency

repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

source $::env(FLOW_DIR)/common/stage_checks.tcl
check_macros_legal
check_supplies_connected

estimate_parasitics -placement
source $::env(FLOW_DIR)/common/report_timing.tcl
report_clock_skew
report_stage_timing
write_db $::env(RESULT)
