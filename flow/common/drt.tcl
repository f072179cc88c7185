# detailed route, with antenna repair rounds
source $::env(FLOW_DIR)/common/views.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/clock.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/route.tcl

read_db $::env(GRT_ODB)
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock ${min_clock_layer}-${max_routing_layer}

detailed_route \
  -output_drc $::env(DRC_REPORT) -save_guide_updates -verbose 1

for {set round 1} {$round <= 3} {incr round} {
  if {[check_antennas] == 0} break
  repair_antennas
  detailed_route \
    -output_drc $::env(DRC_REPORT) -save_guide_updates -verbose 1
}
check_antennas

write_db $::env(RESULT)
