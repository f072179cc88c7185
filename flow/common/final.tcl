# the written views, extraction and the final timing at both corners
source $::env(FLOW_DIR)/common/views.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/clock.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/route.tcl

read_db $::env(ROUTE_ODB)

source $::env(FLOW_DIR)/common/stage_checks.tcl
check_macros_legal
check_supplies_connected

# the database and DEF are written before extraction, which drops the router's patches
set out $::env(FINAL_DIR)
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v

if {[info exists ::env(SHARD_SLOW_LIB)]} {
  read_corners [list $::env(SHARD_SLOW_LIB)] [list $::env(SHARD_FAST_LIB)]
} else {
  read_corners
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_layer_parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/6_final.spef
# timing read from the written SPEF: the session's own extraction gave other figures than sign-off
read_spef $out/6_final.spef
source $::env(FLOW_DIR)/common/report_timing.tcl
report_clock_skew
report_stage_timing
