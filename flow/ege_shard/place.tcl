source $::env(FLOW_DIR)/common/views.tcl
source $::env(FLOW_DIR)/ege_shard/settings.tcl

read_db $::env(FLOORPLAN_ODB)
read_corners
read_sdc $::env(SDC)
set_layer_parasitics
source $::env(FLOW_DIR)/common/dont_use.tcl

# global placement, timing driven
global_placement -density $place_density -timing_driven -routability_driven -pad_left 1 -pad_right 1

# chains by location, four in the core domain
source $::env(FLOW_DIR)/common/scan_stitch.tcl
stitch_chains [list [list core_clk {scan_in[0] scan_in[1] scan_in[2] scan_in[3]} {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]]

# a buffer at every port, which timing repair must keep
buffer_ports -inputs -outputs

# the design as frozen, before any repair, for the utilization target
write_db $::env(FREEZE_RESULT)

# electrical repair and a first timing repair
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0 -skip_last_gasp -skip_buffer_removal
detailed_placement
optimize_mirroring
# the buffers that repair added take their supplies
global_connect
check_placement -verbose

source $::env(FLOW_DIR)/common/stage_checks.tcl
check_constrained
check_macros_legal
check_supplies_connected

# timing at the slow corner
estimate_parasitics -placement
source $::env(FLOW_DIR)/common/report_timing.tcl
report_stage_timing

write_db $::env(RESULT)
