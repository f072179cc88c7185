# pins from the pin plan: a column along one edge, alternating between two layers
proc track_snap {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

proc layer_track {layer} {
  # offset and pitch of each horizontal and vertical signal layer, as make_tracks sets them
  switch $layer {
    M4 { return {0.012 0.048 0.024} }
    M5 { return {0.012 0.048 0.024} }
    M6 { return {0.016 0.064 0.032} }
    M7 { return {0.016 0.064 0.032} }
    default { error "no pin track for $layer" }
  }
}

# edge is east, west (pins along y) or north, south (pins along x)
proc place_pin_column {ports edge start step layers {sign -1}} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set position $start
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    lassign [layer_track $layer] offset pitch width
    set spot [track_snap $position $offset $pitch]
    switch $edge {
      east  { set location [list [expr {[$die xMax] / 1000.0}] $spot]; set size [list 0.24 $width] }
      west  { set location [list [expr {[$die xMin] / 1000.0}] $spot]; set size [list 0.24 $width] }
      north { set location [list $spot [expr {[$die yMax] / 1000.0}]]; set size [list $width 0.24] }
      south { set location [list $spot [expr {[$die yMin] / 1000.0}]]; set size [list $width 0.24] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    set position [expr {$position + $sign * $step}]
    incr index
  }
  return $position
}

# every bit of the named ports, most significant first
proc port_bits {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach port [get_ports $pattern] {
      lappend bits [get_full_name $port]
    }
    if {![llength $bits]} {
      error "pin plan: no port matches $pattern"
    }
    foreach bit [lsort -dictionary -decreasing $bits] {
      lappend names $bit
    }
  }
  return $names
}

proc check_all_pins_placed {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing]} {
    error "pins without a place: [lrange $missing 0 20]"
  }
}
