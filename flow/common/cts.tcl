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

# the top's partitions come off the clock net for its spine
set spine_pins {}
if {[info exists clock_spine_macros]} {
  source $::env(FLOW_DIR)/common/clock_spine.tcl
  foreach inst [$block getInsts] {
    if {![dict exists $clock_spine_macros [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm [dict get $clock_spine_macros [[$inst getMaster] getName]]]
    lappend spine_pins $iterm
    $iterm disconnect
  }
}

# clock gates at the leaves: each gate's registers are split into clusters of at most
# clock_gate_cluster_size registers within clock_gate_cluster_span um (width plus height), and every
# cluster gets a copy of the gate, in a stronger cell, at its centre; the copies share the gate's
# enable and test pins, and the tree then reaches each copy as it reaches a register
proc split_sinks {sinks size span} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $size && $width + $height <= $span * 1000} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [split_sinks [lrange $sorted $half end] $size $span]]
}

proc clone_clock_gates {cell size span} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "clock gate cell $cell not found"
  }
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set copies 0
  foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $gate} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        error "clock gate [$gate getName]: sink [[$iterm getInst] getName] has no place"
      }
      lappend sinks [list $iterm $x $y]
    }
    if {![llength $sinks]} continue
    $gate swapMaster $master
    set index 0
    foreach cluster [split_sinks $sinks $size $span] {
      set sum_x 0
      set sum_y 0
      foreach sink $cluster {
        incr sum_x [lindex $sink 1]
        incr sum_y [lindex $sink 2]
      }
      set x [expr {$sum_x / [llength $cluster]}]
      set y [expr {$sum_y / [llength $cluster]}]
      if {$index == 0} {
        set copy $gate
      } else {
        set copy [odb::dbInst_create $block $master "[$gate getName]_copy$index"]
        set local [odb::dbNet_create $block "[$net getName]_copy$index"]
        $local setSigType CLOCK
        foreach pin {CLK ENA SE} {
          [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$copy findITerm GCLK] connect $local
        foreach sink $cluster {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $local
        }
        incr copies
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr index
    }
  }
  global_connect
  puts "cts: [llength $gates] clock gates, $copies copies at their registers"
}

# the copies share their gate's test-enable net, which then runs to every copy of several gates: one such
# net reached 83 SE pins with 31.6 fF of wire, and its far pins read 338 ps at sign-off against 320 ps,
# which the routed ECO can't buffer (run record release_9). The net holds a mode value (scan_en or
# test_mode, each held by case analysis in both sign-off modes), so no sign-off path runs through it,
# and its SE loads are given buffers in
# clusters of at most test_enable_cluster_size pins within test_enable_cluster_span um, each at its
# cluster's centre; the rest of the net is left to the repair
proc split_test_enables {cell size span} {
  set block [ord::get_db_block]
  if {[[ord::get_db] findMaster $cell] eq "NULL"} {
    error "test-enable buffer cell $cell not found"
  }
  set nets {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm SE]
    if {[$iterm getNet] eq "NULL"} continue
    dict lappend nets [[$iterm getNet] getName] $iterm
  }
  set split 0
  set inserted 0
  dict for {name iterms} $nets {
    if {[llength $iterms] <= $size} continue
    set sinks {}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        error "test enable $name: [[$iterm getInst] getName] has no place"
      }
      lappend sinks [list $iterm $x $y]
    }
    set net [get_nets -of_objects [get_pins [[[lindex $iterms 0] getInst] getName]/SE]]
    set index 0
    foreach cluster [split_sinks $sinks $size $span] {
      set pins {}
      set sum_x 0
      set sum_y 0
      foreach sink $cluster {
        lappend pins [get_pins [[[lindex $sink 0] getInst] getName]/SE]
        incr sum_x [lindex $sink 1]
        incr sum_y [lindex $sink 2]
      }
      set x [expr {double($sum_x) / [llength $cluster] / 1000.0}]
      set y [expr {double($sum_y) / [llength $cluster] / 1000.0}]
      set buffer "test_enable_${split}_$index"
      insert_buffer -buffer_cell $cell -net $net -load_pins $pins -location [list $x $y] \
        -buffer_name $buffer -net_name ${buffer}_net
      incr index
      incr inserted
    }
    incr split
  }
  puts "cts: $split test-enable nets over $size clock-gate loads, $inserted buffers"
}

if {[info exists clock_gate_cell]} {
  clone_clock_gates $clock_gate_cell $clock_gate_cluster_size $clock_gate_cluster_span
  if {[info exists test_enable_cell]} {
    split_test_enables $test_enable_cell $test_enable_cluster_size $test_enable_cluster_span
  }
  detailed_placement {*}$detail_place_args
}

repair_clock_inverters
if {[info exists clock_spine_macros]} {
  set cts_clock_nets [concat [build_clock_spine $clock_spine_net $spine_pins $clock_spine_taps $clock_spine_stage] \
    $clock_spine_other_nets]
}
set cts_nets_args {}
if {[info exists cts_clock_nets]} {
  # the tree is built on these nets alone; the nets behind the clock gates' copies stay unbuffered
  set cts_nets_args [list -clk_nets $cts_clock_nets]
}
# the tree builder takes the placement blockages as one box around them all, which at the top covered
# the trunk too, and moved every tree buffer to the trunk's foot or side (clkbuf_0 of a tap 75 um below
# its registers, 401 ps of slew); the blockages are off while it runs, since rows alone hold the cells
set placement_blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend placement_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBlockage_destroy $blockage
}
set clustering_args [expr {[info exists cts_no_clustering] ? {} : {-sink_clustering_enable}}]
clock_tree_synthesis {*}$clustering_args -repair_clock_nets \
  -root_buf $cts_root_buffer -buf_list $cts_buffers {*}$cts_extra_args {*}$cts_nets_args

foreach box $placement_blockages {
  odb::dbBlockage_create $block {*}$box
}

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

if {[info exists clock_spine_macros]} {
  set handle [open $::env($clock_spine_lead_file)]
  set lead [string trim [read $handle]]
  close $handle
  puts "clock spine: the partitions' registers $lead ps after their clock pin"
  balance_clock_spine $clock_spine_net $spine_pins $lead
}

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

# chains again by leaf, now that the leaves are known
if {[info exists scan_leaf_chains]} {
  source $::env(FLOW_DIR)/common/scan_stitch.tcl
  restitch_by_leaf $scan_leaf_chains $scan_leaf_column_width $scan_leaf_band_height
  estimate_parasitics -placement
}
report_clock_skew
report_clock_latency

repair_design -slew_margin 20 -cap_margin 20
# useful skew on the registers that capture failing paths and launch paths with room, judged once
# slew and capacitance are repaired (before that the partition read -221 ps on unbuffered wires)
if {[info exists useful_skew_cell]} {
  source $::env(FLOW_DIR)/common/useful_skew.tcl
  useful_skew $useful_skew_cell $useful_skew_rounds $useful_skew_target $useful_skew_launch_keep \
    $useful_skew_hold_keep $useful_skew_step
  # the port budgets count from the registers' mean arrival, read again with the moved registers
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}
# port registers that the tree clocks too early for sign-off's window go later (flow/common/port_window.tcl)
if {[info exists port_window_cell]} {
  source $::env(FLOW_DIR)/common/useful_skew.tcl
  source $::env(FLOW_DIR)/common/port_window.tcl
  port_window $port_window_clock slow $port_window_cell $port_window_rounds $port_window_early \
    $port_window_delay $port_window_launch_keep $port_window_hold_keep $port_window_skip
}
if {![info exists skip_timing_repair]} {
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_buffer_removal
  repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_args
}
detailed_placement {*}$detail_place_args
optimize_mirroring
global_connect
check_placement -verbose

source $::env(FLOW_DIR)/common/stage_checks.tcl
check_constrained
check_macros_legal
check_supplies_connected

estimate_parasitics -placement
source $::env(FLOW_DIR)/common/report_timing.tcl
report_clock_skew
report_stage_timing
write_db $::env(RESULT)
