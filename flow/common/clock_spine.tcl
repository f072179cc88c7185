# The top's clock spine, as the specification's clocking section draws it: the clock pin's net runs up
# the trunk to the die centre in repeated stages; there one branch feeds the partitions' clock pins
# through an H (one buffer on each row of partition pins) and the other feeds a binary tree down the
# middle of the trunk to taps, one for each equal band of the trunk's height. The tree builder then
# builds a tree under each tap alone (-clk_nets), and a chain of buffers ahead of the side that runs
# early balances the spine's registers against the partitions' registers, whose own insertion delay
# the partition views give.

# a buffer at x y (um) driven by the net input; returns the net that it drives
proc spine_buffer {name x y input} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::clock_spine_buffer]
  set inst [odb::dbInst_create $block $master clock_spine_$name]
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block clock_spine_${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# builds the spine on the clock net; macro_pins are the partitions' clock pins, already off the net;
# returns the tap nets, for the tree builder
proc build_clock_spine {clock macro_pins taps stage} {
  set block [ord::get_db_block]
  set net [$block findNet $clock]
  if {$net eq "NULL"} {
    error "clock spine: net $clock not found"
  }
  # the trunk is where the rows are
  set x_min 1e12
  set x_max -1e12
  set y_min 1e12
  set y_max -1e12
  foreach row [$block getRows] {
    set box [$row getBBox]
    set x_min [expr {min($x_min, [$box xMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set y_max [expr {max($y_max, [$box yMax])}]
  }
  set x [expr {($x_min + $x_max) / 2000.0}]
  set bottom [expr {$y_min / 1000.0}]
  set top [expr {$y_max / 1000.0}]
  set bterms [$net getBTerms]
  if {[llength $bterms] != 1} {
    error "clock spine: net $clock has [llength $bterms] ports"
  }
  set port_box [[lindex $bterms 0] getBBox]
  set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2000.0}]

  # the registers and clock gates come off the clock pin's net
  set sinks [$net getITerms]
  foreach iterm $sinks {
    $iterm disconnect
  }

  # the partitions' rows and the centre between them
  set rows {}
  foreach iterm $macro_pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    dict lappend rows [expr {round($pin_y / 1000.0)}] $iterm
  }
  set centre [expr {([tcl::mathfunc::min {*}[dict keys $rows]] + [tcl::mathfunc::max {*}[dict keys $rows]]) / 2.0}]

  # stages up from the pin: the first at the trunk's edge, then at most stage um apart
  set input [spine_buffer entry $x [expr {$bottom + 1.0}] $net]
  set count [expr {int(ceil(($centre - $bottom) / $stage))}]
  for {set index 1} {$index <= $count} {incr index} {
    set input [spine_buffer stage$index $x [expr {$bottom + ($centre - $bottom) * $index / $count}] $input]
  }
  set ::clock_spine_centre $input

  # the partitions' H
  set ::clock_spine_macro_inputs {}
  dict for {row pins} $rows {
    set branch [spine_buffer partitions_$row $x $row $input]
    foreach iterm $pins {
      $iterm connect $branch
    }
    lappend ::clock_spine_macro_inputs [[$branch getFirstOutput] getInst]
  }

  # the binary tree down the trunk
  set root [spine_buffer root $x [expr {($bottom + $top) / 2.0}] $input]
  set ::clock_spine_root [[$root getFirstOutput] getInst]
  set nodes [list [list $root $bottom $top]]
  set levels [expr {int(round(log($taps) / log(2)))}]
  for {set level 1} {$level <= $levels} {incr level} {
    set next {}
    foreach node $nodes {
      lassign $node parent low high
      set middle [expr {($low + $high) / 2.0}]
      foreach {part_low part_high} [list $low $middle $middle $high] {
        set name [format "l%d_%d" $level [llength $next]]
        lappend next [list [spine_buffer $name $x [expr {($part_low + $part_high) / 2.0}] $parent] $part_low $part_high]
      }
    }
    set nodes $next
  }

  # every register and clock gate to the tap of its band
  set tap_nets {}
  foreach node $nodes {
    lappend tap_nets [lindex $node 0]
  }
  set band [expr {($top - $bottom) / [llength $tap_nets]}]
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found sink_x sink_y
    set index [expr {int(floor(($sink_y / 1000.0 - $bottom) / $band))}]
    set index [expr {max(0, min([llength $tap_nets] - 1, $index))}]
    $iterm connect [lindex $tap_nets $index]
  }
  puts "clock spine: [expr {$count + 1}] stages to the centre at [format %.1f $centre] um, [dict size $rows] partition rows, [llength $tap_nets] taps for [llength $sinks] sinks"
  set names {}
  foreach tap $tap_nets {
    lappend names [$tap getName]
  }
  return $names
}

# a chain of buffers ahead of inst's input, beside it
proc spine_delay {inst count} {
  set block [ord::get_db_block]
  set pin [$inst findITerm A]
  set input [$pin getNet]
  lassign [$pin getAvgXY] found x y
  $pin disconnect
  for {set index 0} {$index < $count} {incr index} {
    incr ::clock_spine_delays
    set input [spine_buffer delay$::clock_spine_delays [expr {$x / 1000.0 + 1.0}] [expr {$y / 1000.0}] $input]
  }
  $pin connect $input
}

# registers' mean arrival against the partitions' registers (pin arrival plus their own lead), slow corner
proc spine_balance {clock macro_pins lead} {
  estimate_parasitics -placement
  set sum 0.0
  foreach iterm $macro_pins {
    set pin [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  set partitions [expr {$sum / [llength $macro_pins] + $lead}]
  set registers [mean_clock_arrival $clock slow]
  return [expr {$registers - $partitions}]
}

# adds buffers ahead of the side that runs early: one, to measure a buffer's delay, then as many more
# as bring the two sides within half of that
proc spine_delay_early_side {offset count} {
  if {$offset < 0} {
    spine_delay $::clock_spine_root $count
  } else {
    foreach inst $::clock_spine_macro_inputs {
      spine_delay $inst $count
    }
  }
}

proc balance_clock_spine {clock macro_pins lead} {
  set ::clock_spine_delays 0
  set offset [spine_balance $clock $macro_pins $lead]
  puts [format "clock spine: registers %.1f ps after the partitions' registers" $offset]
  if {abs($offset) < 10.0} {
    return
  }
  spine_delay_early_side $offset 1
  set after [spine_balance $clock $macro_pins $lead]
  set step [expr {abs($after - $offset)}]
  if {$step < 1.0} {
    error "clock spine: a delay buffer moved the balance by [format %.2f $step] ps"
  }
  set more [expr {int(round(abs($offset) / $step)) - 1}]
  if {$more > 0} {
    spine_delay_early_side $offset $more
    set after [spine_balance $clock $macro_pins $lead]
  }
  puts [format "clock spine: %d delay buffers of %.1f ps, registers %.1f ps after the partitions' registers" \
    $::clock_spine_delays $step $after]
}
