# the tree builder puts the memories on a tree of their own, which clocked them up to 200 ps ahead
# of the registers around them; they are taken off before it runs and each gets a buffer of its own
# beside the nearest leaf buffer of the free-running register tree, so that it is clocked at the
# registers' depth

proc detach_memory_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "clock tree: [$inst getName]/clk is not connected"
    }
    lappend detached [list $iterm [$net getName]]
    $iterm disconnect
  }
  puts "clock tree: [llength $detached] memory clock pins taken off the tree"
  return $detached
}

proc leaf_buffers_below {net_name} {
  # buffers below the root whose output drives registers and no clock gate
  set todo [list [[ord::get_db_block] findNet $net_name]]
  set leaves {}
  set seen {}
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set drives_register 0
    set drives_gate 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set name [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $name]} {
        set out [[$iterm getInst] findITerm Y]
        if {[$out getNet] ne "NULL"} {
          lappend todo [$out getNet]
        }
      } elseif {[string match ICG* $name]} {
        set drives_gate 1
      } elseif {[$iterm isClocked]} {
        set drives_register 1
      }
    }
    if {$drives_register && !$drives_gate} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          lappend leaves [$iterm getInst]
        }
      }
    }
  }
  return $leaves
}

proc attach_memory_clocks {detached buffer_master} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set index 0
  foreach entry $detached {
    lassign $entry iterm root
    lassign [$iterm getAvgXY] found px py
    set best ""
    set best_distance 1e18
    foreach leaf [leaf_buffers_below $root] {
      lassign [$leaf getLocation] x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "clock tree: no register leaf below $root for [[$iterm getInst] getName]"
    }
    set buffer [odb::dbInst_create $block $master "clkbuf_memory_$index"]
    $buffer setLocation {*}[$best getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    set net [odb::dbNet_create $block "clknet_memory_$index"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    puts "clock tree: [[$iterm getInst] getName]/clk on clkbuf_memory_$index beside [$best getName], [expr {$best_distance / 1000.0}] um away"
    incr index
  }
}
