# figures of one level for scripts/check_targets.py: TARGETS_LEVEL, TARGETS_ODB and TARGETS_RESULT name them
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
set level $::env(TARGETS_LEVEL)
read_db $::env(TARGETS_ODB)
set block [ord::get_db_block]
set result [open $::env(TARGETS_RESULT) w]

proc um {dbu} {
  return [expr {$dbu / 1000.0}]
}
proc box_words {box} {
  return [format "%.3f %.3f %.3f %.3f" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# outline
puts $result "die [box_words [$block getDieArea]]"
puts $result "core [box_words [$block getCoreArea]]"
foreach row [$block getRows] {
  puts $result "row [box_words [$row getBBox]]"
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  puts $result "blockage [box_words [$blockage getBBox]]"
}

# cells: fill and decap are CORE SPACER in ASAP7 and count nowhere, taps count in the area only
set cell_area 0.0
set macro_area 0.0
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    puts $result "macro [$inst getName] [$master getName] [$inst getOrient] [box_words [$inst getBBox]]"
    continue
  }
  if {[$master getType] eq "CORE_SPACER"} continue
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  incr logic_cells
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
}
puts $result [format "cell_area %.4f" $cell_area]
puts $result [format "macro_area %.4f" $macro_area]
puts $result "logic_cells $logic_cells"
puts $result "slvt_cells $slvt_cells"

# every cell of a database and what each signal port connects to, for the frozen design
if {[info exists ::env(TARGETS_CELLS)]} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    puts $result [format "cell %s %s %.6f %s" [$master getName] [$master getType] $area [$inst getName]]
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set iterms [$net getITerms]
    set first [lindex $iterms 0]
    set pin [expr {$first eq "" ? "- -" : "[[$first getMTerm] getIoType] [[$first getInst] getName]"}]
    puts $result "port [$bterm getName] [$bterm getIoType] [llength $iterms] $pin"
  }
}

# earlier databases of a level give only their outline and cells
if {$level ne "ege_top" || [info exists ::env(TARGETS_AREA_ONLY)]} {
  close $result
  exit 0
}

# row-data bus: register stages from each bus_in bit to the bus_out bits it reaches
proc follow_bus {start_net} {
  set found {}
  set seen {}
  set queue [list [list $start_net 0 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net stages gates
    set key "[$net getId] $stages"
    if {[dict exists $seen $key]} continue
    dict set seen $key 1
    if {$stages > 8} {
      lappend found "deep"
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [regexp {^bus_out\[(\d+)\]$} [$bterm getName] -> index]} {
        lappend found "$index $stages $gates"
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        lappend found "block [$inst getName]/$pin"
      } elseif {[regexp {^(DFF|SDF)} $name]} {
        # the scan input and enable lead along a chain, not along the bus
        if {$pin ne "D"} continue
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$stages + 1}] $gates]
          }
        }
      } elseif {[regexp {^(DHL|DLL|ICG)} $name]} {
        lappend found "other [$inst getName]/$pin"
      } else {
        set more [expr {[regexp {^(BUF|INV|HB)} $name] ? 0 : 1}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] $stages [expr {$gates + $more}]]
          }
        }
      }
    }
  }
  return $found
}
foreach bterm [$block getBTerms] {
  if {![regexp {^bus_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    puts $result "bus $index none"
    continue
  }
  set reached [follow_bus $net]
  if {![llength $reached]} {
    puts $result "bus $index none"
  }
  foreach path [lsort -unique $reached] {
    puts $result "bus $index $path"
  }
}
foreach bterm [$block getBTerms] {
  if {[regexp {^bus_out\[(\d+)\]$} [$bterm getName] -> index]} {
    puts $result "bus_out $index"
  }
}
flush $result

# clock arrival at the partition pins, per corner, with propagated clocks
source $flow_dir/common/views.tcl
read_corners [list $::env(TARGETS_SLOW_LIB)] [list $::env(TARGETS_FAST_LIB)]
read_sdc $::env(TARGETS_SDC)
set_layer_parasitics
# estimate_parasitics leaves out the nets of ideal clocks
set_propagated_clock [all_clocks]
if {[info exists ::env(TARGETS_SLOW_SPEF)] && [info exists ::env(TARGETS_FAST_SPEF)]} {
  read_spef -corner slow $::env(TARGETS_SLOW_SPEF)
  read_spef -corner fast $::env(TARGETS_FAST_SPEF)
  puts $result "parasitics spef"
} else {
  estimate_parasitics -placement
  puts $result "parasitics placement"
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "ege_shard"} continue
  set iterm [$inst findITerm core_clk]
  set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
  if {$net eq "NULL"} {
    puts $result "arrival [$inst getName] unconnected"
    continue
  }
  puts $result "clock_net [$inst getName] [$net getName] [llength [$net getITerms]] [llength [$net getBTerms]]"
  foreach corner {slow fast} {
    sta::redirect_string_begin
    report_arrival -scene $corner -digits 3 [$inst getName]/core_clk
    set text [sta::redirect_string_end]
    # the rising edge of core_clk, early and late
    if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      puts $result "arrival [$inst getName] $corner $early $late"
    } else {
      puts $result "arrival [$inst getName] $corner unread"
    }
  }
}
close $result
exit 0
