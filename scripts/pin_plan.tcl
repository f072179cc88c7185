# doc/pin_plan.rst from the placed databases: SHARD_ODB and TOP_ODB name them, RESULT the document
proc open_block {path} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  return [[$database getChip] getBlock]
}

proc um {dbu} {
  return [format %.3f [expr {$dbu / 1000.0}]]
}

proc bus_name {name} {
  regsub {\[[0-9]+\]$} $name {} bus
  return $bus
}

# edge of the die and position along it, south to north or west to east
proc edge_of {die box} {
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMax] >= [$die xMax]} { return [list east $y] }
  if {[$box xMin] <= [$die xMin]} { return [list west $y] }
  if {[$box yMax] >= [$die yMax]} { return [list north $x] }
  return [list south $x]
}

# one entry per signal pin: edge, position, port, layer
proc signal_pins {block} {
  set die [$block getDieArea]
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lassign [edge_of $die $box] edge position
        lappend pins [list $edge $position [$bterm getName] [[$box getTechLayer] getName]]
      }
    }
  }
  return [lsort -index 0 [lsort -integer -index 1 $pins]]
}

# the partition's links are grouped by their first word (lk_*, rs_*), the top's ports by bus
proc group_names {pins rule} {
  set groups {}
  foreach pin $pins {
    set bus [bus_name [lindex $pin 2]]
    dict set groups $bus $bus
  }
  if {$rule ne "word"} {
    return $groups
  }
  set buses_of {}
  foreach bus [dict keys $groups] {
    dict lappend buses_of [lindex [split $bus _] 0] $bus
  }
  foreach bus [dict keys $groups] {
    set word [lindex [split $bus _] 0]
    if {[llength [dict get $buses_of $word]] > 1} {
      dict set groups $bus "${word}_*"
    }
  }
  return $groups
}

# runs of neighbouring pins of one group on one edge; a gap wider than the limit ends a run
proc pin_runs {pins groups {gap_limit 0}} {
  set runs {}
  set run {}
  set key {}
  set previous ""
  foreach pin [concat $pins [list {end 0 {} {}}]] {
    lassign $pin edge position name layer
    set group [expr {$name eq "" ? "" : [dict get $groups [bus_name $name]]}]
    set apart [expr {$gap_limit > 0 && $previous ne "" && $position - $previous > $gap_limit}]
    if {([list $edge $group] ne $key || $apart) && [llength $run]} {
      set buses {}
      foreach member $run {
        dict set buses [bus_name [lindex $member 2]] 1
      }
      # a run of one bus keeps its own name
      set label [expr {[dict size $buses] == 1 ? [lindex [dict keys $buses] 0] : [lindex $key 1]}]
      lappend runs [list [lindex $key 0] $label $run]
      set run {}
    }
    set key [list $edge $group]
    set previous $position
    lappend run $pin
  }
  return $runs
}

# mean distance between neighbouring pins in the longest run, all layers together
proc usual_step {runs {edge ""}} {
  set longest {}
  foreach run $runs {
    if {$edge ne "" && [lindex $run 0] ne $edge} continue
    if {[llength [lindex $run 2]] > [llength $longest]} {
      set longest [lindex $run 2]
    }
  }
  return [expr {([lindex $longest end 1] - [lindex $longest 0 1]) / ([llength $longest] - 1.0)}]
}

# each run split by layer, ordered by edge, layer and position
proc pin_rows {runs} {
  set rows {}
  foreach run $runs {
    lassign $run edge label members
    set by_layer {}
    foreach member $members {
      dict lappend by_layer [lindex $member 3] [lindex $member 1]
    }
    dict for {layer positions} $by_layer {
      lappend rows [list $edge $layer $label $positions]
    }
  }
  return [lsort -command compare_rows $rows]
}

proc compare_rows {a b} {
  set order {north 0 south 1 east 2 west 3}
  set left [list [dict get $order [lindex $a 0]] [lindex $a 1] [lindex $a 3 0]]
  set right [list [dict get $order [lindex $b 0]] [lindex $b 1] [lindex $b 3 0]]
  foreach x $left y $right {
    if {$x < $y} { return -1 }
    if {$x > $y} { return 1 }
  }
  return 0
}

proc mean_step {positions} {
  set count [llength $positions]
  if {$count < 2} { return "" }
  return [um [expr {([lindex $positions end] - [lindex $positions 0]) / ($count - 1.0)}]]
}

# layers whose single steps vary, with the range and the track pitch
proc step_spread {block rows} {
  set spread {}
  foreach row $rows {
    lassign $row edge layer group positions
    foreach previous [lrange $positions 0 end-1] position [lrange $positions 1 end] {
      set step [expr {$position - $previous}]
      if {![dict exists $spread $layer]} {
        dict set spread $layer [list $step $step]
      }
      lassign [dict get $spread $layer] low high
      dict set spread $layer [list [expr {min($low, $step)}] [expr {max($high, $step)}]]
    }
  }
  set varied {}
  dict for {layer range} $spread {
    lassign $range low high
    if {$high - $low > 1} {
      set pitch [[[$block getTech] findLayer $layer] getPitch]
      lappend varied [list $layer [um $pitch] [um $low] [um $high]]
    }
  }
  return $varied
}

proc count_by {pins index} {
  set counts {}
  foreach pin $pins {
    dict incr counts [lindex $pin $index]
  }
  return $counts
}

proc join_words {words} {
  if {[llength $words] < 2} { return [lindex $words 0] }
  return "[join [lrange $words 0 end-1] {, }] and [lindex $words end]"
}

proc write_pin_table {out title rows} {
  puts $out ".. list-table:: $title"
  puts $out "   :header-rows: 1"
  puts $out ""
  foreach heading {edge layer group pins "from (um)" "to (um)" "step (um)"} {
    puts $out "   [expr {$heading eq "edge" ? "*" : " "}] - $heading"
  }
  foreach row $rows {
    lassign $row edge layer group positions
    puts $out "   * - $edge"
    puts $out "     - $layer"
    puts $out "     - ``$group``"
    puts $out "     - [llength $positions]"
    puts $out "     - [um [lindex $positions 0]]"
    puts $out "     - [um [lindex $positions end]]"
    puts $out [string trimright "     - [mean_step $positions]"]
  }
  puts $out ""
}

proc write_step_notes {out block rows} {
  foreach layer [step_spread $block $rows] {
    lassign $layer name pitch low high
    puts $out "On $name the step between neighbouring pins of one row varies between $low and $high um, because each pin is moved to the nearest track of the layer (pitch $pitch um). The table gives the mean step."
    puts $out ""
  }
}

proc number_words {count} {
  set words {zero one two three four five six seven eight nine ten}
  if {$count <= 10} { return [lindex $words $count] }
  return [thousands $count]
}

proc thousands {count} {
  regsub -all {\d(?=(\d{3})+$)} $count {&,} text
  return $text
}

set shard [open_block $::env(SHARD_ODB)]
set top [open_block $::env(TOP_ODB)]
set out [open $::env(RESULT) w]

# partition pins, in runs split at gaps of more than four steps
set shard_pins [signal_pins $shard]
set shard_groups [group_names $shard_pins word]
set shard_step [usual_step [pin_runs $shard_pins $shard_groups]]
set shard_rows [pin_rows [pin_runs $shard_pins $shard_groups [expr {4 * $shard_step}]]]
set shard_edges [dict keys [count_by $shard_pins 0]]
if {[llength $shard_edges] != 1} {
  error "pin plan: [$shard getName] has pins on the edges $shard_edges, not on one"
}
set shard_layers [lsort [dict keys [count_by $shard_pins 3]]]
set shard_die [$shard getDieArea]

# top ports
set top_pins [signal_pins $top]
set top_groups [group_names $top_pins bus]
set top_step [usual_step [pin_runs $top_pins $top_groups]]
set top_rows [pin_rows [pin_runs $top_pins $top_groups [expr {4 * $top_step}]]]
set top_die [$top getDieArea]

# partition instances
set instances {}
foreach inst [$top getInsts] {
  if {[[$inst getMaster] getName] eq [$shard getName]} {
    lappend instances $inst
  }
}
set instances [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $instances]

# the abstract's pins must be the placed partition's own
set master [[lindex $instances 0] getMaster]
foreach pin $shard_pins {
  set name [lindex $pin 2]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    error "pin plan: $name of [$shard getName] is missing from the abstract in the top"
  }
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  if {[edge_of $shard_die $box] ne [lrange $pin 0 1]} {
    error "pin plan: $name of [$shard getName] lies elsewhere in the abstract than in $::env(SHARD_ODB)"
  }
}

# segments of the partition edge, north end first
set segments {}
set segment {}
set previous ""
foreach pin [lreverse $shard_pins] {
  if {$previous ne "" && $previous - [lindex $pin 1] > 4 * $shard_step} {
    lappend segments $segment
    set segment {}
  }
  lappend segment [lindex $pin 2]
  set previous [lindex $pin 1]
}
lappend segments $segment
set first_pin [lindex $segments 0 0]

puts $out ".. generated by scripts/pin_plan.tcl from $::env(SHARD_ODB) and $::env(TOP_ODB)"
puts $out ""
puts $out "Matara-EGE pin plan"
puts $out "==================="
puts $out ""
set top_edges {}
foreach edge {north south east west} {
  if {[dict exists [count_by $top_pins 0] $edge]} {
    lappend top_edges $edge
  }
}
puts $out "``[$shard getName]`` has its pins on its [lindex $shard_edges 0] edge, and each of its [number_words [llength $instances]] placements in ``[$top getName]`` turns that edge towards the trunk. ``[$top getName]`` has its ports on the [join_words $top_edges] edges of the die. The plan is derived in Matara-EGE specification, sections Floorplan and Track budget, and the tables below give the pins as placed in $::env(SHARD_ODB) and $::env(TOP_ODB)."
puts $out ""
puts $out "Positions are in um from the lower left corner of the partition or of the die. They run from south to north along an east or west edge and from west to east along a north or south edge. A row covers one run of neighbouring pins of a group on one layer, so a bus that is split along an edge has a row for each part. Supply pins are not listed."
puts $out ""

puts $out "Partition"
puts $out "---------"
puts $out ""
puts $out "``[$shard getName]`` is [um [$shard_die dx]] x [um [$shard_die dy]] um in R0. Its [thousands [llength $shard_pins]] signal pins lie on its [lindex $shard_edges 0] edge on [join_words $shard_layers], taking the layers in turn, at a mean step of [um $shard_step] um between neighbours. Ports are grouped by the first word of their names where several buses share it (``lk_*``, ``rs_*``)."
puts $out ""
write_pin_table $out "``[$shard getName]`` pins" $shard_rows
write_step_notes $out $shard $shard_rows

puts $out "Top level"
puts $out "---------"
puts $out ""
set edge_counts [count_by $top_pins 0]
set edge_words {}
set step_words {}
set top_runs [pin_runs $top_pins $top_groups]
foreach edge $top_edges {
  lappend edge_words "[thousands [dict get $edge_counts $edge]] on the $edge edge"
  lappend step_words "[um [usual_step $top_runs $edge]] um on the $edge edge"
}
puts $out "The die of ``[$top getName]`` is [um [$top_die dx]] x [um [$top_die dy]] um. It has [thousands [llength $top_pins]] signal ports, [join_words $edge_words], grouped by bus. The mean step between neighbouring pins is [join_words $step_words]."
puts $out ""
write_pin_table $out "``[$top getName]`` ports" $top_rows
write_step_notes $out $top $top_rows

puts $out "Partition pins on the die"
puts $out "-------------------------"
puts $out ""
puts $out "A mirrored placement also mirrors the order of the pins along the edge. The position of ``$first_pin``, the pin at the north end of the partition in R0, shows the order of each instance."
puts $out ""
puts $out ".. list-table:: partition instances"
puts $out "   :header-rows: 1"
puts $out ""
puts $out "   * - instance"
puts $out "     - orientation"
puts $out "     - outline (um)"
puts $out "     - pin edge"
puts $out "     - ``$first_pin`` at y (um)"
foreach inst $instances {
  set box [$inst getBBox]
  set first [[$inst findITerm $first_pin] getBBox]
  set edge [lindex [edge_of $box $first] 0]
  set x [expr {$edge eq "west" ? [$box xMin] : [$box xMax]}]
  puts $out "   * - ``[$inst getName]``"
  puts $out "     - [$inst getOrient]"
  puts $out "     - [um [$box xMin]], [um [$box yMin]] to [um [$box xMax]], [um [$box yMax]]"
  puts $out "     - $edge, x = [um $x]"
  puts $out "     - [um [expr {([$first yMin] + [$first yMax]) / 2}]]"
}
puts $out ""

puts $out "The partition's pins form [number_words [llength $segments]] segments along its edge, apart by more than four steps. The table gives the span of each on the die, from south to north, in um."
puts $out ""
puts $out ".. list-table:: partition pin segments on the die"
puts $out "   :header-rows: 1"
puts $out ""
puts $out "   * - segment"
puts $out "     - pins"
foreach inst $instances {
  puts $out "     - ``[$inst getName]`` ([$inst getOrient])"
}
foreach segment $segments {
  set label "``[lindex $segment 0]``"
  if {[llength $segment] > 1} {
    append label " to ``[lindex $segment end]``"
  }
  puts $out "   * - $label"
  puts $out "     - [llength $segment]"
  foreach inst $instances {
    set spots {}
    foreach name $segment {
      set box [[$inst findITerm $name] getBBox]
      lappend spots [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set low [tcl::mathfunc::min {*}$spots]
    set high [tcl::mathfunc::max {*}$spots]
    puts $out "     - [expr {$low == $high ? [um $low] : "[um $low] to [um $high]"}]"
  }
}
puts $out ""
close $out
