# detailed route, with antenna repair rounds
source $::env(FLOW_DIR)/common/views.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/clock.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/route.tcl

read_db $::env(GRT_ODB)
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock ${min_clock_layer}-${max_routing_layer}

# the top's database holds the placed partition abstract; its M6 obstructions in the strip gain the
# routed partition's own signal wires there (stubs at the pins' inner ends), which placement can't know
if {[info exists ::env(PARTITION_LEF)]} {
  set master [[ord::get_db] findMaster ege_shard]
  set m6 [[ord::get_db_tech] findLayer M6]
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  set have {}
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $m6} { dict set have [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1 }
  }
  set handle [open $::env(PARTITION_LEF)]
  set text [read $handle]
  close $handle
  set obstructions [string range $text [string first "\n  OBS" $text] end]
  set start [string first "\n    LAYER M6 ;" $obstructions]
  if {$start < 0} { error "drt: no M6 obstruction in $::env(PARTITION_LEF)" }
  set added 0
  foreach line [lrange [split [string range $obstructions [expr {$start + 1}] end] \n] 1 end] {
    if {![regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line all x1 y1 x2 y2]} break
    set rect [list [expr {round($x1 * $unit)}] [expr {round($y1 * $unit)}] [expr {round($x2 * $unit)}] [expr {round($y2 * $unit)}]]
    if {[dict exists $have $rect]} continue
    odb::dbBox_create $master $m6 {*}$rect
    incr added
  }
  puts "drt: $added M6 obstructions of the routed partition added to the placed abstract"
}

# a first route serves only the extraction that the repair before the second one reads
set first_route [expr {[info exists ::env(FIRST_ROUTE)] && $::env(FIRST_ROUTE)}]
if {$first_route} {
  set droute_end_iter $first_route_end_iter
}
set route_args {}
if {[info exists droute_end_iter]} {
  lappend route_args -droute_end_iter $droute_end_iter -drc_report_iter_step 5
}
detailed_route \
  -output_drc $::env(DRC_REPORT) -save_guide_updates -verbose 1 {*}$route_args

for {set round 1} {$round <= 3 && !$first_route} {incr round} {
  if {[check_antennas] == 0} break
  repair_antennas
  detailed_route \
    -output_drc $::env(DRC_REPORT) -save_guide_updates -verbose 1
}
check_antennas

write_db $::env(RESULT)
