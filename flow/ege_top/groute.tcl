# a global route of the placed top, to judge the track budget of trunk and channels
source $::env(FLOW_DIR)/common/views.tcl
source $::env(FLOW_DIR)/ege_top/settings.tcl

read_db $::env(PLACE_ODB)
read_corners [list $::env(SHARD_SLOW_LIB)] [list $::env(SHARD_FAST_LIB)]
read_sdc $::env(SDC)
set_layer_parasitics

set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock M4-${max_routing_layer}
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-M7 0.3
global_route -congestion_iterations 30 -congestion_report_file $::env(CONGESTION_REPORT) -allow_congestion -verbose

estimate_parasitics -global_routing
source $::env(FLOW_DIR)/common/report_timing.tcl
report_stage_timing
write_db $::env(RESULT)
