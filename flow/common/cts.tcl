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

# the tree builder gives macros a tree of their own and balances it poorly against the registers; they
# are left off the tree and then hung on it where it runs ahead of the registers' mean by their lead
set block [ord::get_db_block]
set hung_clocks {}
if {[info exists hung_clock_pins]} {
  foreach inst [$block getInsts] {
    if {![dict exists $hung_clock_pins [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm [dict get $hung_clock_pins [[$inst getMaster] getName]]]
    lappend hung_clocks $iterm
    $iterm disconnect
  }
}

repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -root_buf $cts_root_buffer -buf_list $cts_buffers {*}$cts_extra_args

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

if {[llength $hung_clocks]} {
  set target [expr {[mean_clock_arrival core_clk slow] - $hung_clock_lead}]
  set drivers {}
  foreach net [$block getNets] {
    # ungated branches only
    if {[$net getSigType] ne "CLOCK" || ![regexp {_core_clk(_regs)?$} [$net getName]]} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match "BUF*" [[[$iterm getInst] getMaster] getName]]} {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        lassign [$iterm getAvgXY] found x y
        lappend drivers $net $x $y [get_property $pin arrival_max_rise]
      }
    }
  }
  foreach iterm $hung_clocks {
    lassign [$iterm getAvgXY] found x y
    set best {}
    set best_cost 1e30
    foreach {net driver_x driver_y arrival} $drivers {
      set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / 1000.0}]
      set lead [expr {$distance > $hung_clock_reach ? $hung_clock_buffer_delay : 0.0}]
      set cost [expr {abs($arrival + $lead - $target) + 0.3 * $distance}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $net
        set best_distance $distance
      }
    }
    set memory [$iterm getInst]
    if {$best_distance <= $hung_clock_reach} {
      $iterm connect $best
    } else {
      # a far tap gets a buffer of its own beside the macro's pins, placed by the legalizer
      set box [$memory getBBox]
      set side [expr {$x > ([$box xMin] + [$box xMax]) / 2 ? 4000 : -4000}]
      set name "[string map {. _} [$memory getName]]_clock"
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $hung_clock_buffer] ${name}_buffer]
      $buffer setLocation [expr {$x + $side}] $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $best
      set local [odb::dbNet_create $block ${name}_net]
      $local setSigType CLOCK
      [$buffer findITerm Y] connect $local
      $iterm connect $local
    }
    puts "cts: [$memory getName] on [$best getName], [format %.0f $best_distance] um away, [format %.1f $best_cost] ps from its target"
  }
}

global_connect
detailed_placement {*}$detail_place_args
estimate_parasitics -placement
report_clock_skew
report_clock_latency

repair_design -slew_margin 20 -cap_margin 20
if {![info exists skip_timing_repair]} {
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_buffer_removal
  repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
}
detailed_placement {*}$detail_place_args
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
