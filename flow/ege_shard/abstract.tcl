# one corner a session, so that each view keeps its own delays
source $::env(FLOW_DIR)/common/views.tcl
source $::env(FLOW_DIR)/ege_shard/settings.tcl
source $::env(FLOW_DIR)/ege_shard/route.tcl
set corner $::env(ABSTRACT_CORNER)

source $platform_dir/liberty_suppressions.tcl
foreach file [kit_libs [dict get {slow SS typical TT fast FF} $corner]] {
  read_liberty $file
}
read_db $::env(BLOCK_ODB)
set ::env(EGE_NO_DRIVER) 1
# the routed partition's views carry its clock tree: every arc counts from the clock pin, so that the
# top sees the registers' own insertion delay (ideal clocks had given a clock-to-output of 113 ps at
# the slow corner for a tree of some 360 ps, and the top missed hold by 303 ps on it)
if {[info exists ::env(BLOCK_SPEF)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
set_layer_parasitics
if {[info exists ::env(BLOCK_SPEF)]} {
  read_spef $::env(BLOCK_SPEF)
} else {
  estimate_parasitics -placement
}

# each bloated obstruction covers the whole outline: the occupied area reached the outline once the
# partition was routed and filled, but stopped 1 um short of it at placement, and the top, whose database
# keeps the placed abstract, must see the same obstructions as the routed one
proc obstruct_outline {path} {
  set die [[ord::get_db_block] getDieArea]
  set unit [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set outline [format "     RECT  0 0 %.3f %.3f ;" [expr {[$die xMax] / $unit}] [expr {[$die yMax] / $unit}]]
  set handle [open $path]
  set text [read $handle]
  close $handle
  set obstructions [string first "\n  OBS" $text]
  if {$obstructions < 0} {
    error "abstract: no obstructions in $path"
  }
  set head [string range $text 0 $obstructions]
  set tail [string range $text [expr {$obstructions + 1}] end]
  regsub -all {(LAYER \S+ ;\n)     RECT  [0-9.]+ [0-9.]+ [0-9.]+ [0-9.]+ ;} $tail "\\1$outline" tail
  set handle [open $path w]
  puts -nonewline $handle $head$tail
  close $handle
}

# the M6 obstruction ends where the strip left to the top begins; in the strip only the partition's
# own M6 supply and signal wires remain blocked
proc open_strip_on_m6 {path width} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set unit [expr {double([$block getDbUnitsPerMicron])}]
  set strip_x [expr {[$die xMax] - round($width * $unit)}]
  set rects {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M6"} continue
        if {[$box xMax] <= $strip_x} continue
        lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {max([$box xMin], $strip_x) / $unit}] \
          [expr {[$box yMin] / $unit}] [expr {[$box xMax] / $unit}] [expr {[$box yMax] / $unit}]]
      }
    }
  }
  # the partition's own signal wires on M6 in the strip: the stubs beyond each pin's inner end, where
  # the via from M5 lands, and any jog there; the top's router had passed its wires beside them unseen
  # (run top_route_3: 50 M6 markers, 'may not bend' and spacing, 0.3 um inside the pin edge). The part
  # of a stub that lies on its own net's pin stays open, so that the pin keeps its access.
  set m6 [[ord::get_db_tech] findLayer M6]
  set stubs 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set pins {}
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[$box getTechLayer] eq $m6} { lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        }
      }
    }
    set itr [odb::new_dbWirePathItr]
    set path_ [odb::new_dbWirePath]
    set pshape [odb::new_dbWirePathShape]
    $itr begin $wire
    while {[$itr getNextPath $path_]} {
      while {[$itr getNextShape $pshape]} {
        set shape [$pshape cget -shape]
        set boxes {}
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          lassign [$shape getViaXY] vx vy
          foreach box [$via getBoxes] {
            if {[$box getTechLayer] eq $m6} {
              lappend boxes [list [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}]]
            }
          }
        } elseif {[$shape getTechLayer] eq $m6} {
          lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        foreach box $boxes {
          lassign $box x1 y1 x2 y2
          if {$x2 <= $strip_x} continue
          set x1 [expr {max($x1, $strip_x)}]
          foreach pin $pins {
            lassign $pin px1 py1 px2 py2
            if {$y1 < $py2 && $y2 > $py1 && $x2 > $px1} { set x2 [expr {min($x2, $px1)}] }
          }
          if {$x2 <= $x1} continue
          lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {$x1 / $unit}] [expr {$y1 / $unit}] [expr {$x2 / $unit}] [expr {$y2 / $unit}]]
          incr stubs
        }
      }
    }
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  set pattern {(\n    LAYER M6 ;\n)     RECT  ([0-9.]+) ([0-9.]+) ([0-9.]+) ([0-9.]+) ;\n}
  if {![regexp $pattern $text all head x1 y1 x2 y2]} {
    error "abstract: no M6 obstruction to open in $path"
  }
  set trimmed [format "     RECT  %s %s %.3f %s ;" $x1 $y1 [expr {$strip_x / $unit}] $y2]
  set text [string map [list $all "$head$trimmed\n[join $rects \n]\n"] $text]
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
  puts "abstract: M6 open over [expr {$width}] um at the pin edge, [llength $rects] rectangles kept, $stubs of them signal wires"
}

# the registers' mean clock arrival in this corner, which the top balances its own registers against
if {[info exists ::env(BLOCK_SPEF)]} {
  set handle [open $::env(ABSTRACT_DIR)/ege_shard_$corner.insertion w]
  puts $handle [format %.1f [mean_clock_arrival core_clk]]
  close $handle
}
write_timing_model -library_name ege_shard_$corner $::env(ABSTRACT_DIR)/ege_shard_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/ege_shard.lef
  obstruct_outline $::env(ABSTRACT_DIR)/ege_shard.lef
  open_strip_on_m6 $::env(ABSTRACT_DIR)/ege_shard.lef $top_strip_width
}
