# doc/timing_budgets.rst from the placed databases: SHARD_ODB, TOP_ODB, SHARD_SLOW_LIB and SHARD_FAST_LIB
# name them, RESULT the document and WORK_DIR a folder for the figures of each level
set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
set config [file join $root signoff ege_shard.toml]
set shard_sdc [file join $root constraints ege_shard_func.sdc]
set top_sdc [file join $root constraints ege_top_func.sdc]

# budget groups of mode func from the sign-off configuration, times in ps
proc budget_groups {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set groups {}
  foreach block [lrange [split [string map [list "\[\[" \x01] $text] \x01] 1 end] {
    if {![string match {timing.port]]*} $block]} continue
    regsub {\n\[.*} $block {} block
    set names {}
    if {[regexp {\nname = \[([^\]]*)\]} $block -> list]} {
      foreach {all name} [regexp -all -inline {"([^"]*)"} $list] {
        lappend names $name
      }
    }
    set modes {}
    if {[regexp {\nmodes = \[([^\]]*)\]} $block -> list]} {
      foreach {all mode} [regexp -all -inline {"([^"]*)"} $list] {
        lappend modes $mode
      }
    }
    if {[llength $modes] && "func" ni $modes} continue
    foreach {key direction} {input_ns input output_ns output} {
      if {[regexp [format {\n%s = \[([-0-9.]+), *([-0-9.]+)\]} $key] $block -> low high]} {
        lappend groups [dict create names $names direction $direction budget [expr {round($high * 1000)}]]
      }
    }
  }
  return $groups
}

proc group_label {group} {
  set names [dict get $group names]
  if {[llength $names] == 1} {
    return "``[lindex $names 0]``"
  }
  return "[dict get $group direction]s at [dict get $group budget] ps"
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

proc first_path {args} {
  return [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args] 0]
}

proc point_arrival {path_end pin} {
  foreach point [get_property $path_end points] {
    if {[get_full_name [get_property $point pin]] eq $pin} {
      return [get_property $point arrival]
    }
  }
  error "timing budgets: $pin is not on the path"
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# the partition alone: worst path of each group against its own constraints
proc partition_figures {groups} {
  read_db $::env(SHARD_ODB)
  read_corners
  read_sdc $::shard_sdc
  set_layer_parasitics
  estimate_parasitics -placement

  set figures {}
  foreach group $groups {
    set ports [get_ports -quiet [dict get $group names]]
    set side [expr {[dict get $group direction] eq "input" ? "-from" : "-to"}]
    set path_end ""
    if {[llength $ports]} {
      set path_end [first_path $side $ports -corner slow]
    }
    if {$path_end eq ""} {
      lappend figures {}
      continue
    }
    set points [get_property $path_end points]
    set first [get_property [lindex $points 0] arrival]
    set last [get_property [lindex $points end] arrival]
    set margin [ps [$path_end margin]]
    if {[dict get $group direction] eq "input"} {
      set external $first
      set used [expr {$last - $first + $margin}]
    } else {
      set external $margin
      set used $last
    }
    lappend figures [dict create external $external used $used slack [get_property $path_end slack] \
      start [get_full_name [get_property $path_end startpoint]] end [get_full_name [get_property $path_end endpoint]]]
  }
  return $figures
}

# the top with the partition's view: the top's share of each group, for every instance
proc top_figures {groups} {
  read_db $::env(TOP_ODB)
  read_corners [list $::env(SHARD_SLOW_LIB)] [list $::env(SHARD_FAST_LIB)]
  read_sdc $::top_sdc
  set_layer_parasitics
  estimate_parasitics -placement

  set figures {}
  set instances {}
  foreach cell [get_cells -filter "ref_name == ege_shard" *] {
    lappend instances [get_full_name $cell]
  }
  set instances [lsort $instances]
  foreach group $groups {
    set by_instance {}
    foreach instance $instances {
      set patterns {}
      foreach name [dict get $group names] {
        lappend patterns $instance/$name
      }
      set worst ""
      foreach pin [get_pins -quiet $patterns] {
        foreach transition {rise fall} {
          set arrival [get_property $pin arrival_max_$transition]
          set slack [get_property $pin slack_max_$transition]
          if {![finite $arrival] || ![finite $slack]} continue
          # an input's worst pin is the latest, an output's the one with the earliest required time
          set rank [expr {[dict get $group direction] eq "input" ? -$arrival : $arrival + $slack}]
          if {$worst eq "" || $rank < [lindex $worst 0]} {
            set worst [list $rank [get_full_name $pin] $transition]
          }
        }
      }
      if {$worst eq ""} {
        dict set by_instance $instance {}
        continue
      }
      lassign $worst rank pin transition
      if {[dict get $group direction] eq "input"} {
        set path_end [first_path -${transition}_to [get_pins $pin] -corner slow]
        set used [point_arrival $path_end $pin]
        set outside [get_property [get_property $path_end startpoint] full_name]
        set port_delay [get_property [lindex [get_property $path_end points] 0] arrival]
      } else {
        set path_end [first_path -${transition}_through [get_pins $pin] -corner slow]
        set last [get_property [lindex [get_property $path_end points] end] arrival]
        set used [expr {$last - [point_arrival $path_end $pin] + [ps [$path_end margin]]}]
        set outside [get_property [get_property $path_end endpoint] full_name]
        set port_delay [ps [$path_end margin]]
      }
      # a path that runs straight to a port of the top carries that port's own budget
      if {![llength [get_ports -quiet $outside]]} {
        set outside ""
      }
      dict set by_instance $instance [dict create used $used port $outside port_delay $port_delay \
        start [get_full_name [get_property $path_end startpoint]] end [get_full_name [get_property $path_end endpoint]]]
    }
    lappend figures $by_instance
  }

  set orientations {}
  foreach instance $instances {
    dict set orientations $instance [[[ord::get_db_block] findInst $instance] getOrient]
  }
  return [dict create groups $figures orientations $orientations]
}

set groups [budget_groups $config]

# each level in a session of its own, since one session holds one design
if {[info exists ::env(BUDGETS_LEVEL)]} {
  source [file join $root flow common views.tcl]
  if {$::env(BUDGETS_LEVEL) eq "ege_shard"} {
    set figures [partition_figures $groups]
  } else {
    set figures [top_figures $groups]
  }
  set handle [open [file join $::env(WORK_DIR) $::env(BUDGETS_LEVEL).tcl] w]
  puts $handle [list set figures $figures]
  close $handle
  exit
}

file mkdir $::env(WORK_DIR)
foreach level {ege_shard ege_top} {
  exec env BUDGETS_LEVEL=$level openroad -no_init -threads [ord::thread_count] -exit $script >@ stdout 2>@ stderr
  source [file join $::env(WORK_DIR) $level.tcl]
  set level_figures($level) $figures
}
set partition $level_figures(ege_shard)
set top [dict get $level_figures(ege_top) groups]
set orientations [dict get $level_figures(ege_top) orientations]

# the view's clock tree path, which an ideal clock in the top takes off every clock to output delay
set handle [open $::env(SHARD_SLOW_LIB)]
set view [read $handle]
close $handle
set tree_path 0
regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $view -> tree_path

proc number_words {count} {
  return [lindex {zero one two three four five six seven eight nine ten} $count]
}

proc cell {value} {
  return [format %.1f $value]
}

proc path_words {start end} {
  return "``$start`` to ``$end``"
}

set out [open $::env(RESULT) w]
puts $out ".. generated by scripts/timing_budgets.tcl from $::env(SHARD_ODB), $::env(TOP_ODB) and $::env(SHARD_SLOW_LIB)"
puts $out ""
puts $out "Matara-EGE partition timing budgets"
puts $out "==================================="
puts $out ""
puts $out "Every ``core_clk`` path between the spine and an ``ege_shard`` instance is split at the partition pin by an external delay. The partition is timed against that delay at its ports, and the spine must deliver or take the signal within it. The budgets are derived in Matara-EGE specification, section Timing budgets between the levels, and are set in signoff/ege_shard.toml and constraints/ege_shard_func.sdc. This page measures both sides of each budget on the placed design."
puts $out ""
puts $out "The figures are placement estimates in mode func at the kit's slow corner (SS, 0.63 V, 100 C), with the on-chip variation and clock uncertainty of the constraints, ideal clocks and parasitics estimated from placement. ``scan_en`` and ``test_mode`` are held low, as sign-off reads the constraints. The partition side is timed on $::env(SHARD_ODB) and the top side on $::env(TOP_ODB), in which each partition is its placed timing view $::env(SHARD_SLOW_LIB). The memory macro has one typical view, taken with a 10% derate, so paths through a macro pin are estimates as well. Hold is not covered."
puts $out ""

puts $out "Budgets"
puts $out "-------"
puts $out ""
puts $out ".. list-table:: budget groups, mode func"
puts $out "   :header-rows: 1"
puts $out "   :widths: 20 12 14 54"
puts $out ""
puts $out "   * - group"
puts $out "     - direction"
puts $out "     - external delay (ps)"
puts $out "     - ports"
set mismatches {}
foreach group $groups figures $partition {
  set ports {}
  foreach name [dict get $group names] {
    lappend ports "``$name``"
  }
  puts $out "   * - [group_label $group]"
  puts $out "     - [dict get $group direction]"
  puts $out "     - [dict get $group budget]"
  puts $out "     - [join $ports {, }]"
  if {[dict size $figures] && abs([dict get $figures external] - [dict get $group budget]) > 0.5} {
    lappend mismatches "[group_label $group] has [cell [dict get $figures external]] ps in the constraints"
  }
}
puts $out ""
if {[llength $mismatches]} {
  puts $out "The constraints differ from the sign-off configuration: [join $mismatches {, }]."
} else {
  puts $out "The constraints give every group with a timed path the external delay of the sign-off configuration."
}
puts $out ""

puts $out "Partition side"
puts $out "--------------"
puts $out ""
puts $out "For an input the partition uses the time from its pin to the capturing flop or macro pin, with the setup time there. For an output it uses the time from the clock edge to its pin. It has the period less the clock uncertainty and the external delay."
puts $out ""
puts $out ".. list-table:: partition side, $::env(SHARD_ODB)"
puts $out "   :header-rows: 1"
puts $out "   :widths: 18 10 10 10 52"
puts $out ""
puts $out "   * - group"
puts $out "     - allowed (ps)"
puts $out "     - used (ps)"
puts $out "     - slack (ps)"
puts $out "     - worst path"
set misses {}
foreach group $groups figures $partition {
  puts $out "   * - [group_label $group]"
  if {![dict size $figures]} {
    puts $out "     -"
    puts $out "     -"
    puts $out "     -"
    puts $out "     - no timed path"
    continue
  }
  set slack [dict get $figures slack]
  puts $out "     - [cell [expr {[dict get $figures used] + $slack}]]"
  puts $out "     - [cell [dict get $figures used]]"
  puts $out "     - [cell $slack]"
  puts $out "     - [path_words [dict get $figures start] [dict get $figures end]]"
  if {$slack < 0} {
    lappend misses "The partition misses [group_label $group] by [cell [expr {-$slack}]] ps."
  }
}
puts $out ""

puts $out "Top side"
puts $out "--------"
puts $out ""
puts $out "For a partition input the top uses the time from the clock edge to the partition pin. For a partition output it uses the time from the pin to the spine flop, with the setup time there. It has the external delay, because the constraints count the clock uncertainty once, on the partition side. The table gives the worst of the [number_words [llength [dict keys $orientations]]] instances."
puts $out ""
puts $out ".. list-table:: top side, $::env(TOP_ODB)"
puts $out "   :header-rows: 1"
puts $out "   :widths: 18 10 10 10 10 42"
puts $out ""
puts $out "   * - group"
puts $out "     - instance"
puts $out "     - allowed (ps)"
puts $out "     - used (ps)"
puts $out "     - slack (ps)"
puts $out "     - worst path"
set instance_slacks {}
foreach group $groups by_instance $top {
  set budget [dict get $group budget]
  set worst ""
  set slacks {}
  dict for {instance figures} $by_instance {
    if {![dict size $figures]} {
      lappend slacks ""
      continue
    }
    set slack [expr {$budget - [dict get $figures used]}]
    lappend slacks $slack
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $instance $figures]
    }
  }
  lappend instance_slacks $slacks
  puts $out "   * - [group_label $group]"
  if {$worst eq ""} {
    puts $out "     -"
    puts $out "     - [cell $budget]"
    puts $out "     -"
    puts $out "     -"
    puts $out "     - no timed path"
    continue
  }
  lassign $worst slack instance figures
  puts $out "     - ``$instance``"
  puts $out "     - [cell $budget]"
  puts $out "     - [cell [dict get $figures used]]"
  puts $out "     - [cell $slack]"
  puts $out "     - [path_words [dict get $figures start] [dict get $figures end]]"
  if {$slack < 0} {
    set text "The top misses [group_label $group] by [cell [expr {-$slack}]] ps at ``$instance``."
    if {[dict get $figures port] ne ""} {
      append text " Its worst path runs straight between the partition pin and the top-level port ``[dict get $figures port]``, so the top's share holds that port's own external delay of [cell [dict get $figures port_delay]] ps."
    }
    set partition_figures [lindex $partition [lsearch -exact $groups $group]]
    if {[dict size $partition_figures]} {
      set total [expr {$slack + [dict get $partition_figures slack]}]
      if {$total < 0} {
        append text " With the partition's own worst slack the sum is [cell $total] ps, so the flat path can miss as well."
      }
    }
    lappend misses $text
  }
}
puts $out ""

puts $out ".. list-table:: top side slack by instance (ps)"
puts $out "   :header-rows: 1"
puts $out ""
puts $out "   * - group"
dict for {instance orientation} $orientations {
  puts $out "     - ``$instance`` ($orientation)"
}
foreach group $groups slacks $instance_slacks {
  puts $out "   * - [group_label $group]"
  foreach slack $slacks {
    puts $out "     - [expr {$slack eq "" ? "" : [cell $slack]}]"
  }
}
puts $out ""

if {$tree_path > 0} {
  puts $out "The placed timing view gives ``core_clk`` a clock tree path of [cell $tree_path] ps, the latency of the partition's clock network before its clock tree is built. With an ideal clock the top takes that path off every clock to output delay of the view, so in the top the partition outputs arrive that much too early. The top side of an output is therefore measured from the partition pin onwards, where the offset cancels."
  puts $out ""
}
if {[llength $misses]} {
  puts $out [join $misses "\n\n"]
} else {
  puts $out "Both sides meet every budget."
}
puts $out ""
close $out
