# setup repair by threshold voltage, slew repair by the drivers' flavour and hold repair by delay buffers, on
# extracted parasitics of the routed database; only new buffers are placed and routed
source $::env(FLOW_DIR)/common/views.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/clock.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/route.tcl

# instances that drive a pin over its slew limit
proc slew_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set drivers {}
  foreach line [split $report \n] {
    if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name port]} continue
    foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $name/$port]] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  return [dict keys $drivers]
}

# registers at either end of a path that still misses setup take the fastest flavour of their own cell,
# which keeps the footprint, pins and wires. The repairs never pick a scan flop (the flow places them on
# purpose and keeps them dont_use), so after the swaps a path of SLVT gates can still start at an LVT
# flop's clock to output: release_8's last miss, -6.5 ps on the ingress path, began with 77.5 ps in an
# LVT SDFHx1. A swap stays only if the worst setup slack does not fall and every path through the
# register's data pins keeps eco_register_hold_keep ps of hold, or what it had if that was less.
proc eco_register_hold {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_clock]} continue
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc eco_register_swaps {} {
  set keep [expr {[info exists ::eco_register_hold_keep] ? $::eco_register_hold_keep : 10}]
  set block [ord::get_db_block]
  set tried {}
  set kept 0
  set undone 0
  for {set round 0} {$round < 3} {incr round} {
    set candidates {}
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
      foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
        if {[$pin is_top_level_port]} continue
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[dict exists $tried $name]} continue
        dict set tried $name 1
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL" || ![regexp {^SDF} [[$inst getMaster] getName]]} continue
        if {![regsub {_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] _ASAP7_75t_SL faster]} continue
        lappend candidates [list $inst $cell $faster]
      }
    }
    if {![llength $candidates]} break
    foreach candidate $candidates {
      lassign $candidate inst cell faster
      set old [$inst getMaster]
      set setup_before [sta::worst_slack -max]
      set hold_before [eco_register_hold $cell]
      $inst swapMaster [[ord::get_db] findMaster $faster]
      set hold_after [eco_register_hold $cell]
      if {[sta::worst_slack -max] < $setup_before - 0.01 || $hold_after < min($keep, $hold_before)} {
        $inst swapMaster $old
        incr undone
      } else {
        incr kept
      }
    }
  }
  puts "eco: [format %d $kept] registers on failing setup paths swapped to SLVT, $undone tried and undone, worst setup [format %.2f [sta::worst_slack -max]] ps"
}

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

# each corner reads the extraction by name: read once, without a corner, it left the
# fast corner's hold at +10.9 ps on a path that sign-off read at -3.1 ps (run record release_9)
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)
report_worst_slack -max
report_worst_slack -min

if {![info exists skip_timing_repair]} {
  # the global router follows every swap, and crashes unless a global route is open
  set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock ${min_clock_layer}-${max_routing_layer}
  if {[info exists route_over_partitions] && $route_over_partitions} {
    [[ord::get_db] findMaster ege_shard] setType CORE
  }
  global_route -start_incremental
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  # the tree's buffers in their fastest flavour, which keeps the clock pins' slew under the limit at the
  # typical corner; the footprint is the same
  set swapped 0
  foreach inst [expr {[info exists clock_cells_final] ? {} : [[ord::get_db_block] getInsts]}] {
    set master [$inst getMaster]
    if {![string match clkbuf_* [$inst getName]] || ![regsub {_ASAP7_75t_L$} [$master getName] _ASAP7_75t_SL name]} continue
    $inst swapMaster [[ord::get_db] findMaster $name]
    incr swapped
  }
  puts "eco: $swapped clock buffers swapped to SLVT"
  repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -skip_last_gasp
  eco_register_swaps

  # drivers over the slew limit on the extracted wires take the fastest flavour, which keeps the
  # footprint: the repair before routing judged them on estimated wires
  set drivers [slew_drivers]
  set faster 0
  foreach name $drivers {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || ![regsub {_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] _ASAP7_75t_SL master]} continue
    $inst swapMaster [[ord::get_db] findMaster $master]
    incr faster
  }
  set slew_left [llength [slew_drivers]]
  puts "eco: [llength $drivers] drivers over the slew limit, $faster swapped to SLVT, $slew_left left"

  # hold by delay buffers, which only go where cells already stand locked; the margin covers the
  # difference between this extraction and sign-off's and the few ps that flat timing loses. The fillers
  # are placed anew only then: new fillers everywhere made the router take up the whole top again
  # (2,496 violations in its first pass), and it stopped on a partition pin without access (DRT-1231)
  # the top's margin is 3 ps: its incremental route stopped on DRT-1231 once (run record top_eco_2) and
  # now runs again with the failing pin's net taken up (flow/common/eco_retry.sh); with no margin there,
  # release_11's ECO read one scan path at +0.03 ps that sign-off's extraction read at -0.062 ps, and at
  # that extraction 2 of the top's hold endpoints lay under 3 ps at FF
  set eco_hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 8}]
  set hold_slack [sta::worst_slack -min]
  puts "eco: worst hold slack $hold_slack ps"
  set new_cells [expr {$hold_slack < $eco_hold_margin || $slew_left > 0}]
  if {$new_cells} {
    if {[info exists route_over_partitions] && $route_over_partitions} {
      [[ord::get_db] findMaster ege_shard] setType BLOCK
    }
    remove_fillers
    set placed {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend placed $inst [$inst getMaster]
      }
    }
    # a driver that is already SLVT and still over the limit gets buffers on its extracted wire
    # (release_10: a BUFx2 placement buffer drove 9 loads 45 um away at 390 ps)
    if {$slew_left > 0} {
      repair_design -slew_margin 10 -cap_margin 10
      puts "eco: [llength [slew_drivers]] drivers over the slew limit after buffering"
    }
    if {[sta::worst_slack -min] < $eco_hold_margin} {
      repair_timing -hold -hold_margin $eco_hold_margin
    }
    # only new and resized cells move
    set locked {}
    foreach {inst master} $placed {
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
    filler_placement $fill_cells
    global_connect
    if {[info exists route_over_partitions] && $route_over_partitions} {
      [[ord::get_db] findMaster ege_shard] setType CORE
    }
  }

  # the global router sees the partitions as plain cells, the detailed router as blocks
  if {$new_cells} {
    # the nets of pins that an earlier attempt's router found without access point (DRT-1231) lose
    # their wires too, so that the router takes them up again (flow/common/eco_retry.sh); names keep
    # their backslashes, so the list is split on white space only
    if {[info exists ::env(ECO_DESTROY_PINS)]} {
      foreach pin_name [regexp -all -inline {\S+} $::env(ECO_DESTROY_PINS)] {
        set cut [string last / $pin_name]
        set inst [[ord::get_db_block] findInst [string range $pin_name 0 [expr {$cut - 1}]]]
        if {$inst eq "NULL"} { error "eco: no instance for $pin_name" }
        set iterm [$inst findITerm [string range $pin_name [expr {$cut + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: no net at $pin_name" }
        set net [$iterm getNet]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        puts "eco: wires of [$net getName] taken up for $pin_name"
      }
    }
    global_route -end_incremental
    if {[info exists route_over_partitions] && $route_over_partitions} {
      [[ord::get_db] findMaster ege_shard] setType BLOCK
    }
    detailed_route -output_drc $::env(DRC_REPORT) -verbose 1
  } else {
    # with no new cell, the swaps alone go onto the routed database in a session of its own
    # (flow/common/eco_swaps.tcl): a swap keeps the cell's footprint, pins and wires there, while here
    # the open global route took the wires of 657 nets at the top, and the router then routed the whole
    # top again for an hour and stopped on a partition pin without access (DRT-1231)
    set handle [open $::env(SWAPS) w]
    foreach inst [[ord::get_db_block] getInsts] {
      set master [[$inst getMaster] getName]
      if {[dict get $masters [$inst getName]] ne $master} {
        puts $handle "[$inst getName] $master"
      }
    }
    close $handle
    source $::env(FLOW_DIR)/common/stage_checks.tcl
    check_constrained
    source $::env(FLOW_DIR)/common/report_timing.tcl
    report_stage_timing
    exit
  }

  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  if {$unrouted} {
    error "eco: $unrouted nets have no wires"
  }
}

source $::env(FLOW_DIR)/common/stage_checks.tcl
check_constrained
check_macros_legal
check_supplies_connected

source $::env(FLOW_DIR)/common/report_timing.tcl
report_stage_timing
write_db $::env(RESULT)
