# useful skew after the tree: a register that captures a failing setup path and whose own launched
# paths have room gets its clock later, by a buffer inserted between its leaf net and its clock pin.
# The tree builder ignores set_clock_latency on pins, so the delay is a cell. Registers of one leaf
# net that need it share one buffer; each round adds at most one buffer in front of each group and
# times again, so a register's clock moves only as far as its launch and hold slack allow.
#
# useful_skew_cell        the delay buffer
# useful_skew_rounds      rounds (each round at most one more buffer on a register's clock path)
# useful_skew_target      setup slack aimed at on the captured paths, in ps
# useful_skew_launch_keep setup slack kept on the register's launched paths, in ps
# useful_skew_hold_keep   hold slack kept on the register's captured paths, in ps
# useful_skew_step        least room, in ps, for which a buffer is worth inserting
# (times in the libraries' unit, ps)
# Registers that capture from an input port keep their clock: their arrival sets the port's hold.

proc useful_skew_register {inst} {
  set master [[$inst getMaster] getName]
  return [regexp {^(SDF|DFF)} $master]
}

proc useful_skew_out_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc useful_skew {cell rounds target launch_keep hold_keep step} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "useful skew: cell $cell not found"
  }
  set total 0
  set moved {}
  for {set round 1} {$round <= $rounds} {incr round} {
    # the port budgets count from the registers' mean arrival, which each round's buffers move
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    report_worst_slack -max
    # failing endpoints at registers: every register's data pin below the target
    set failing {}
    set failing_regs {}
    set candidates 0
    set skipped_port 0
    foreach inst [$block getInsts] {
      if {![useful_skew_register $inst] || [$inst findITerm D] eq "NULL"} continue
      set d [get_pins [$inst getName]/D]
      set slack [get_property $d slack_max]
      if {$slack eq "" || $slack >= $target} continue
      set worst [find_timing_paths -path_delay max -to $d]
      if {![llength $worst] || [get_property [get_property [lindex $worst 0] startpoint] is_port]} {
        incr skipped_port
        continue
      }
      incr candidates
      dict set failing_regs [$inst getName] 1
      set net [[$inst findITerm CLK] getNet]
      if {$net ne "NULL"} {
        dict set failing [$net getName] 1
      }
    }
    # every register of a failing register's leaf net that has the room goes along, so that the
    # leaf's scan neighbours keep one clock
    set groups {}
    set skipped_room 0
    foreach net_name [dict keys $failing] {
      foreach iterm [[$block findNet $net_name] getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] ne "CLK" || ![useful_skew_register $inst]} continue
        set d [get_pins [$inst getName]/D]
        set worst [find_timing_paths -path_delay max -to $d]
        if {![llength $worst] || [get_property [get_property [lindex $worst 0] startpoint] is_port]} continue
        set launch [useful_skew_out_slack $inst]
        set hold [get_property $d slack_min]
        set hold [expr {$hold eq "" ? 1e30 : $hold}]
        set room [expr {min($launch - $launch_keep, $hold - $hold_keep)}]
        if {$room < $step} {
          incr skipped_room
          continue
        }
        dict lappend groups $net_name [list $iterm $room]
      }
    }
    # a group moves only for a failing register of its own
    foreach net_name [dict keys $groups] {
      set keep 0
      foreach member [dict get $groups $net_name] {
        if {[dict exists $failing_regs [[[lindex $member 0] getInst] getName]]} {
          set keep 1
          break
        }
      }
      if {!$keep} {
        dict unset groups $net_name
      }
    }
    puts [format "useful skew round %d: %d register endpoints below %.0f ps, %d from ports kept, %d without room, %d leaf groups" \
      $round $candidates $target $skipped_port $skipped_room [dict size $groups]]
    if {![dict size $groups]} break
    set inserted 0
    dict for {net_name members} $groups {
      set pins {}
      set sum_x 0
      set sum_y 0
      foreach member $members {
        set iterm [lindex $member 0]
        lappend pins [get_pins [[$iterm getInst] getName]/CLK]
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
        dict incr moved [[$iterm getInst] getName]
      }
      set unit [$block getDbUnitsPerMicron]
      set x [expr {double($sum_x) / [llength $members] / $unit}]
      set y [expr {double($sum_y) / [llength $members] / $unit}]
      set name "useful_skew_${round}_$inserted"
      insert_buffer -buffer_cell $cell -net [get_nets $net_name] -load_pins $pins -location [list $x $y] \
        -buffer_name $name -net_name ${name}_net
      set buffer [$block findInst $name]
      if {$buffer ne "NULL"} {
        [[$buffer findITerm Y] getNet] setSigType CLOCK
      }
      incr inserted
    }
    incr total $inserted
    puts "useful skew round $round: $inserted buffers"
    detailed_placement {*}$::detail_place_args
  }
  estimate_parasitics -placement
  puts "useful skew: $total buffers, [dict size $moved] registers clocked later"
}
