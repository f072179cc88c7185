# timing summary: setup at the slow corner, hold at the fast one
proc report_stage_timing {} {
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
  report_checks -path_delay min -scenes fast -group_path_count 2 -format full_clock_expanded
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_hold_buffers
}

# hold buffers (the resizer names them holdN) by what they serve: a path from an input port, a scan
# input alone, or the functional logic
proc report_hold_buffers {} {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_ports [get_full_name $source] 1
    }
  }

  # fanout of the data input ports up to the first register
  set from_port {}
  set frontier {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [dict exists $clock_ports [$bterm getName]]} continue
    if {[$bterm getNet] ne "NULL"} {
      lappend frontier [$bterm getNet]
    }
  }
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      if {[dict exists $from_port $net]} continue
      dict set from_port $net 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]} continue
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }

  set holds {}
  foreach inst [$block getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
      lappend holds $inst
    }
  }
  # a buffer serves scan alone when every load behind it is a scan input
  set scan_only {}
  foreach inst $holds {
    dict set scan_only $inst 1
  }
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst $holds {
      if {![dict get $scan_only $inst]} continue
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
        set load [$iterm getInst]
        if {[dict exists $scan_only $load] && [dict get $scan_only $load]} continue
        dict set scan_only $inst 0
        set changed 1
        break
      }
    }
  }
  set port 0
  set scan 0
  foreach inst $holds {
    if {[dict exists $from_port [[$inst findITerm A] getNet]]} {
      incr port
    } elseif {[dict get $scan_only $inst]} {
      incr scan
    }
  }
  puts "hold buffers: [llength $holds], scan input $scan, from an input port $port, functional [expr {[llength $holds] - $scan - $port}]"
}
