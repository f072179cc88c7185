# checks that stop a stage: unconstrained endpoints, illegal macros, unconnected supplies

# the flow leaves scan_en and test_mode free (EGE_SCAN_FREE), which leaves every SE pin without a
# launching clock; the endpoints are read with both held low, as the functional mode signs them off
proc check_constrained {} {
  set held {}
  if {[info exists ::env(EGE_SCAN_FREE)]} {
    set held [get_ports -quiet {scan_en test_mode}]
    if {[llength $held]} {
      set_case_analysis 0 $held
    }
  }
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set text [sta::redirect_string_end]
  if {[llength $held]} {
    unset_case_analysis $held
  }
  if {[string trim $text] ne ""} {
    puts $text
    error "stage check: unconstrained endpoints"
  }
  puts "stage check: no unconstrained endpoint"
}

proc check_macros_legal {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid 1
  set boxes {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      lappend faults "$name is not placed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend faults "$name lies outside the die"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    lappend boxes $name $box
  }
  if {[llength $faults]} {
    error "stage check: [join $faults {; }]"
  }
  puts "stage check: [expr {[llength $boxes] / 2}] macros placed legally"
}

proc check_supplies_connected {} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "stage check: [llength $open] supply pins unconnected, first [lrange $open 0 9]"
  }
  foreach net {VDD VSS} {
    if {[$block findNet $net] eq "NULL"} {
      error "stage check: no supply net $net"
    }
  }
  puts "stage check: every supply pin is connected"
}
