# holds a placed level to its floorplan and scan targets; CHECK_LEVEL and CHECK_ODB name it
source $::env(FLOW_DIR)/common/scan_stitch.tcl
set level $::env(CHECK_LEVEL)
source $::env(FLOW_DIR)/$level/settings.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set faults {}
proc fault {text} {
  global faults
  lappend faults $text
  puts "FAULT $text"
}
proc downstream_nets {net} {
  # the net and every net that buffers drive from it
  set found [list $net]
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach candidate $frontier {
      foreach iterm [$candidate getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
          set out [[$inst findITerm Y] getNet]
          if {$out ne "NULL" && [lsearch -exact $found $out] < 0} {
            lappend found $out
            lappend next $out
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}
proc um {dbu} {
  return [expr {$dbu / 1000.0}]
}
set die [$block getDieArea]
set core [$block getCoreArea]

# utilization: cells, taps and macros over the core (partition), cells and taps over the trunk rows (top)
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_SPACER}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$level eq "ege_shard"} {
  set region_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {($cell_area + $macro_area) / $region_area}]
} else {
  set region_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set region_area [expr {$region_area + [um [$box dx]] * [um [$box dy]]}]
  }
  set utilization [expr {$cell_area / $region_area}]
}
puts [format "utilization %.3f (target %.2f), cells %.0f um2, macros %.0f um2, region %.0f um2" $utilization $target_utilization $cell_area $macro_area $region_area]
if {abs($utilization - $target_utilization) > 0.03} {
  fault [format "utilization %.3f is more than 3 points from %.2f" $utilization $target_utilization]
}

# aspect ratio of the die
if {$level eq "ege_top"} {
  set ratio [expr {double([$die dy]) / [$die dx]}]
  puts [format "die %.1f x %.1f um, %.3f:1" [um [$die dx]] [um [$die dy]] $ratio]
  if {abs($ratio - 1.6) > 0.02} {
    fault [format "die aspect ratio %.3f is not 1.6" $ratio]
  }
}

# macros: orientation as designed, pins facing logic
if {$level eq "ege_shard"} {
  set expected {u_way0_ram MY u_way1_ram R180 u_acc0_ram MY u_acc1_ram R180 u_acc2_ram R0 u_acc3_ram MX}
} else {
  set expected {u_shard0 R0 u_shard1 MX u_shard2 MY u_shard3 R180}
}
set seen 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr seen
  set name [$inst getName]
  set matched 0
  dict for {pattern orient} $expected {
    if {[string match "${pattern}*" $name]} {
      set matched 1
      if {[$inst getOrient] ne $orient} {
        fault "$name is in [$inst getOrient], designed $orient"
      }
    }
  }
  if {!$matched} {
    fault "macro $name is not in the floorplan"
  }
  # the pin edge: west in R0 and MX, east in MY and R180; it must not face the die edge
  set box [$inst getBBox]
  if {[$inst getOrient] in {R0 MX}} {
    set gap [expr {[$box xMin] - [$die xMin]}]
  } else {
    set gap [expr {[$die xMax] - [$box xMax]}]
  }
  if {$level eq "ege_shard" && [um $gap] < 10.0} {
    fault "$name has its pins [um $gap] um from the die edge"
  }
}
if {$seen != [dict size $expected]} {
  fault "found $seen macros, the floorplan has [dict size $expected]"
}

# keep-outs: no cell in a macro's halo on its sides without pins (partition), none outside the trunk (top)
set misplaced 0
set macro_boxes {}
foreach macro [$block getInsts] {
  if {[[$macro getMaster] isBlock]} {
    lappend macro_boxes [$macro getBBox]
  }
}
if {$level eq "ege_shard"} {
  set halo [expr {round($macro_halo * 1000)}]
} else {
  # the trunk rows form one rectangle
  set rows [$block getRows]
  set row_box [[lindex $rows 0] getBBox]
  set trunk [list [$row_box xMin] [$row_box yMin] [$row_box xMax] [$row_box yMax]]
  foreach row $rows {
    set box [$row getBBox]
    set trunk [list [expr {min([lindex $trunk 0], [$box xMin])}] [expr {min([lindex $trunk 1], [$box yMin])}] \
      [expr {max([lindex $trunk 2], [$box xMax])}] [expr {max([lindex $trunk 3], [$box yMax])}]]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$level eq "ege_top"} {
    lassign $trunk x1 y1 x2 y2
    if {$x < $x1 || $x > $x2 || $y < $y1 || $y > $y2} {
      incr misplaced
    }
  } else {
    foreach mbox $macro_boxes {
      if {$x > [$mbox xMin] - $halo && $x < [$mbox xMax] + $halo && $y > [$mbox yMin] - $halo && $y < [$mbox yMax] + $halo} {
        incr misplaced
      }
    }
  }
}
if {$misplaced} {
  fault "$misplaced cells in keep-out regions"
}

# pins: each on its planned edge, on a layer the level may route
set top_layer [[[ord::get_db] getTech] findLayer $max_routing_layer]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
        fault "pin $name on [$layer getName], above $max_routing_layer"
      }
      set edge ""
      if {[$box xMax] >= [$die xMax]} { set edge east }
      if {[$box xMin] <= [$die xMin]} { set edge west }
      if {[$box yMax] >= [$die yMax]} { set edge north }
      if {[$box yMin] <= [$die yMin]} { set edge south }
      if {$level eq "ege_shard"} {
        set planned east
      } elseif {[regexp {^(id_|res_|grad_|bus_out)} $name]} {
        set planned north
      } elseif {[regexp {^h} $name]} {
        set planned east
      } else {
        set planned south
      }
      if {$edge ne $planned} {
        fault "pin $name is on the '$edge' edge, planned $planned"
      }
    }
  }
}

# scan chains: every scan flop on exactly one chain, one domain per chain, a synchronizer's
# first stage followed by its own second stage
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] 0
  }
}
set chains 0
for {set index 0} {$index < 64} {incr index} {
  set in [$block findBTerm "scan_in\[$index\]"]
  if {$in eq "NULL"} break
  set out [$block findBTerm "scan_out\[$index\]"]
  set net [$in getNet]
  set length 0
  set domains {}
  set previous ""
  # a chain of a partition passes through the partition's own scan pins, with any buffers
  # that repair put on the nets at either side
  set partition ""
  if {$net ne "NULL"} {
    foreach candidate [downstream_nets $net] {
      foreach iterm [$candidate getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> inner]} {
          set partition "[[$iterm getInst] getName] chain $inner"
          set out_net [[[$iterm getInst] findITerm "scan_out\[$inner\]"] getNet]
          set reached 0
          if {$out_net ne "NULL"} {
            foreach later [downstream_nets $out_net] {
              if {[lsearch -exact [lmap bterm [$later getBTerms] {$bterm getName}] "scan_out\[$index\]"] >= 0} {
                set reached 1
              }
            }
          }
          if {!$reached} {
            fault "scan chain $index enters $partition but does not come back to scan_out\[$index\]"
          }
        }
      }
    }
  }
  if {$partition ne ""} {
    puts "scan chain $index: through $partition"
    incr chains
    continue
  }
  while {$net ne "NULL"} {
    # the next scan input, found through any buffers that repair put on the net
    set frontier [list $net]
    set next ""
    set reached_out 0
    for {set hop 0} {$hop < 16 && [llength $frontier] && $next eq ""} {incr hop} {
      set buffered {}
      foreach candidate $frontier {
        if {[lsearch -exact [lmap bterm [$candidate getBTerms] {$bterm getName}] "scan_out\[$index\]"] >= 0} {
          set reached_out 1
        }
        foreach iterm [$candidate getITerms] {
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
            if {$next ne ""} {
              fault "scan chain $index: the net [$candidate getName] feeds two scan inputs"
            }
            set next $inst
          } elseif {[$iterm isInputSignal] && [string match BUF* $master]} {
            lappend buffered [[$inst findITerm Y] getNet]
          }
        }
      }
      set frontier $buffered
    }
    if {$next eq ""} {
      if {!$reached_out} {
        fault "scan chain $index breaks at net [$net getName]"
      }
      break
    }
    set name [$next getName]
    if {[dict get $flops $name]} {
      fault "flop $name is on two chains"
      break
    }
    dict set flops $name 1
    dict set domains [clock_source [$next findITerm CLK]] 1
    if {[regexp {stage1} $previous] && [second_stage [[ord::get_db_block] findInst $previous]] ne $next} {
      fault "synchronizer stage $previous is followed by $name, not by its second stage"
    }
    set previous $name
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if {[regexp {stage1} $previous]} {
    fault "scan chain $index ends on the synchronizer stage $previous"
  }
  if {[dict size $domains] != 1} {
    fault "scan chain $index spans the domains [dict keys $domains]"
  }
  puts "scan chain $index: $length flops, domain [dict keys $domains]"
  incr chains
}
if {$chains != $scan_chains} {
  fault "$chains chains, planned $scan_chains"
}
set unchained [llength [lmap {name on} $flops {if {$on} continue; set name}]]
if {$unchained} {
  fault "$unchained scan flops are on no chain"
}

if {[llength $faults]} {
  puts "FLOORPLAN CHECK FAIL: [llength $faults] faults"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
exit 0
