# port registers into sign-off's window: the port budgets count from the registers' mean clock arrival,
# and sign-off holds every register on a port path within 50 ps of that mean at every corner. A port
# register that the tree clocks too early (an ungated register among gated ones: release_9's worst,
# g_issue[2].u_issue_queue.room[2], sat at 345.8 ps against a mean of 407.8 ps at SS) gets its clock
# later by a buffer between its leaf net and its clock pin, as useful skew does; the port registers of
# one leaf net that need it share the buffer. The arrivals are sign-off's own measure (the registers'
# latencies midway between early and late, per corner, from /opt/signoff/sdc.tcl, which the SDC
# sources). A register moves only where its launched paths keep port_window_launch_keep ps of setup
# and its captured paths port_window_hold_keep ps of hold beyond the buffer's delay.
#
# port_window_cell        the delay buffer
# port_window_rounds      rounds (each at most one more buffer on a register's clock path)
# port_window_early       a port register earlier than the mean by more than this, in ps, at the
#                         slow corner, is moved
# port_window_delay       the delay a buffer is taken to add, in ps, for the room checks
# port_window_launch_keep setup slack kept on the register's launched paths, in ps
# port_window_hold_keep   hold slack kept on the register's captured paths, in ps
# port_window_skip        input ports whose paths are not port paths in sign-off's modes

proc port_window_registers {clock {skip {}}} {
  # registers on the paths from and to the clock's data ports; the ports in skip (the mode pins, which
  # the flow leaves free and sign-off holds by case analysis, and whose fanout is every scan flop) are
  # left out
  set found {}
  set sources {}
  foreach other [all_clocks] {
    foreach source [get_property $other sources] {
      dict set sources [get_full_name $source] 1
    }
  }
  foreach port [all_inputs] {
    if {[dict exists $sources [get_full_name $port]] || [get_full_name $port] in $skip} continue
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      set cell [get_cells -quiet -of_objects $pin]
      if {[llength $cell] && [regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
        dict set found [get_full_name $cell] 1
      }
    }
  }
  foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      set cell [get_cells -quiet -of_objects $pin]
      if {[llength $cell] && [regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
        dict set found [get_full_name $cell] 1
      }
    }
  }
  return [dict keys $found]
}

proc port_window {clock corner cell rounds early delay launch_keep hold_keep {skip {}}} {
  set block [ord::get_db_block]
  if {[[ord::get_db] findMaster $cell] eq "NULL"} {
    error "port window: cell $cell not found"
  }
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    lassign [::clock_arrival::measure $clock] name latencies means
    if {![dict exists $means $corner]} {
      error "port window: no mean arrival of $clock at corner $corner ([dict keys $means])"
    }
    set mean [dict get $means $corner]
    set arrival {}
    dict for {pin corners} $latencies {
      if {[dict exists $corners $corner]} {
        dict set arrival [get_full_name [$pin instance]] [list [dict get $corners $corner] [$pin instance]]
      }
    }
    set groups {}
    set early_count 0
    set worst 0.0
    set skipped 0
    foreach name [port_window_registers $clock $skip] {
      if {![dict exists $arrival $name]} continue
      lassign [dict get $arrival $name] time register
      set off [expr {($time - $mean) * 1e12}]
      set worst [expr {min($worst, $off)}]
      if {$off >= -$early} continue
      incr early_count
      # the timer's names drop the database's escapes, so the register is found from the timer's object
      set inst [sta::sta_to_db_inst $register]
      if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
        incr skipped
        continue
      }
      set launch [useful_skew_out_slack $inst]
      set hold 1e30
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK" || [$iterm getNet] eq "NULL"} continue
        set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_min]
        if {$slack ne ""} {
          set hold [expr {min($hold, $slack)}]
        }
      }
      if {$launch - $delay < $launch_keep || $hold - $delay < $hold_keep} {
        incr skipped
        continue
      }
      set net [[$inst findITerm CLK] getNet]
      dict lappend groups [$net getName] [$inst findITerm CLK]
    }
    puts [format "port window round %d: mean %.1f ps at %s, earliest port register %.1f ps, %d over %.0f ps early, %d without room, %d leaf groups" \
      $round [expr {$mean * 1e12}] $corner $worst $early_count $early $skipped [dict size $groups]]
    if {![dict size $groups]} break
    set inserted 0
    dict for {net_name iterms} $groups {
      set pins {}
      set sum_x 0
      set sum_y 0
      foreach iterm $iterms {
        lappend pins [get_pins [[$iterm getInst] getName]/CLK]
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
      }
      set unit [$block getDbUnitsPerMicron]
      set x [expr {double($sum_x) / [llength $iterms] / $unit}]
      set y [expr {double($sum_y) / [llength $iterms] / $unit}]
      set buffer "port_window_${round}_$inserted"
      insert_buffer -buffer_cell $cell -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
        -location [list $x $y] -buffer_name $buffer -net_name ${buffer}_net
      set inst [$block findInst $buffer]
      if {$inst ne "NULL"} {
        [[$inst findITerm Y] getNet] setSigType CLOCK
      }
      incr inserted
    }
    incr total $inserted
    detailed_placement {*}$::detail_place_args
  }
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  puts "port window: $total buffers"
}
