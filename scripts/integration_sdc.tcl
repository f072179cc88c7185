# a mode's constraints as integration reads them: the project's SDC evaluated on the routed database
# at all three corners, written back as plain commands in its own order and with its own comments
source $::env(FLOW_DIR)/common/views.tcl
set sdc [file normalize $::env(SDC)]
set level $::env(LEVEL)

source $platform_dir/liberty_suppressions.tcl
define_corners slow typical fast
foreach corner {slow typical fast} kit {SS TT FF} {
  set extra [expr {[info exists ::env(EXTRA_LIB_$corner)] ? [list $::env(EXTRA_LIB_$corner)] : {}}]
  foreach file [concat [kit_libs $kit] $extra] {
    read_liberty -corner $corner $file
  }
}
read_db $::env(BLOCK_ODB)
foreach corner {slow typical fast} kit {SS TT FF} {
  read_spef -corner $corner $::env(SPEF_$kit)
}

# object lists as the commands that find them; a bus whose every bit is listed is named by pattern
set bus_width {}
foreach port [get_ports *] {
  if {[regexp {^(.+)\[\d+\]$} [get_full_name $port] -> base]} {
    dict incr bus_width $base
  }
}

proc object_type {word} {
  set types {}
  foreach item $word {
    if {![regexp {^_[0-9a-f]+_p_(\w+)$} $item -> type]} {
      return ""
    }
    dict set types $type 1
  }
  if {[dict size $types] != 1} {
    return ""
  }
  return [dict keys $types]
}

proc object_query {word} {
  global bus_width
  set type [object_type $word]
  switch $type {
    Port {
      set names {}
      set bits {}
      foreach port $word {
        set name [get_full_name $port]
        if {[regexp {^(.+)\[\d+\]$} $name -> base]} {
          dict lappend bits $base $name
        } else {
          lappend names $name
        }
      }
      dict for {base list} $bits {
        if {[llength [lsort -unique $list]] == [dict get $bus_width $base]} {
          lappend names "$base\[*\]"
        } else {
          lappend names {*}$list
        }
      }
      return "\[get_ports {[join $names]}\]"
    }
    Pin { return "\[get_pins {[join [lmap pin $word {get_full_name $pin}]]}\]" }
    Instance { return "\[get_cells {[join [lmap inst $word {get_full_name $inst}]]}\]" }
    Clock { return "\[get_clocks {[join [lmap clock $word {get_name $clock}]]}\]" }
    LibertyCell { return "\[get_lib_cells {[join [lmap cell $word {get_name $cell}]]}\]" }
    default { error "integration_sdc: no query for the objects $word" }
  }
}

proc word_text {word} {
  if {[object_type $word] ne ""} {
    return [object_query $word]
  }
  return [list $word]
}

# every constraint command is recorded with the line that called it and then applied
set recorded {}
set sdc_commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_propagated_clock set_clock_groups set_case_analysis set_timing_derate set_driving_cell set_input_transition
  set_load set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
  set_disable_timing set_max_transition set_max_capacitance set_max_fanout}
set exceptions {set_case_analysis set_clock_groups set_false_path set_max_delay set_min_delay set_multicycle_path set_disable_timing}

proc sdc_line {} {
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [dict get $frame file] eq $::sdc} {
      return [list [dict get $frame line] [dict get $frame cmd]]
    }
  }
  error "integration_sdc: a constraint outside $::sdc"
}

proc record {command args} {
  lassign [sdc_line] line text
  # variables in the call are replaced by what they held; the rest of the line stays as written
  set resolved $text
  foreach {all expand name} [regexp -all -inline {(\{\*\})?\$(\w+)} $text] {
    upvar #0 $name value
    if {$expand ne ""} {
      set words [join [lmap word $value {word_text $word}]]
    } else {
      set words [word_text $value]
    }
    set resolved [string map [list $all $words] $resolved]
  }
  lappend ::recorded [list $line $command $resolved]
  uplevel 1 [linsert $args 0 ::views_sdc::$command]
}

# the timer reads each command on the stack as a list (its exceptions look up their SDC line), so
# the wrappers avoid {*} in their bodies
namespace eval views_sdc {}
foreach command $sdc_commands {
  rename ::$command ::views_sdc::$command
  proc ::$command {args} "uplevel 1 \[linsert \$args 0 record $command\]"
}

set ::clock_tree_built 1
source $sdc

set handle [open $sdc]
set source_lines [split [read $handle] \n]
close $handle

# comments that give a line its reason: those above it at its own indent, up to a blank line or the
# block that holds it; above a flow switch (::env) only the label before the first semicolon is kept
proc indent {text} {
  return [expr {[string length $text] - [string length [string trimleft $text]]}]
}

proc comments_above {line} {
  global source_lines
  set index [expr {$line - 1}]
  set depth [indent [lindex $source_lines $index]]
  set found {}
  for {set i [expr {$index - 1}]} {$i >= 0} {incr i -1} {
    set text [lindex $source_lines $i]
    if {[string trim $text] eq ""} break
    set here [indent $text]
    if {$here < $depth} {
      set outer [comments_above [expr {$i + 1}]]
      if {[string match {*::env(*} $text] && [llength $outer]} {
        lassign [lindex $outer end] number comment
        set outer [list [list $number [lindex [split $comment \;] 0]]]
      }
      return [concat $outer $found]
    }
    if {$here == $depth && [string match "#*" [string trim $text]]} {
      set found [linsert $found 0 [list [expr {$i + 1}] [string trim $text]]]
    }
  }
  return $found
}

proc pin_slew {pin corner} {
  sta::redirect_string_begin
  report_slews -scenes $corner -digits 1 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
    error "integration_sdc: no slew at [get_full_name $pin] in $corner: $text"
  }
  return [format %.1f [expr {max($rise, $fall)}]]
}

# blocks of the source, as its blank lines part them
set block 0
set block_of {}
foreach text $source_lines {
  if {[string trim $text] eq ""} {
    incr block
  }
  lappend block_of $block
}

set out [open $::env(RESULT).partial w]
puts $out [string trim [lindex $source_lines 0]]
puts $out "# written by scripts/integration_sdc.tcl from [file tail $sdc] on the routed $level of run $::env(RUN_NAME)"
puts $out "set_units -time ps -capacitance fF"
puts $out ""
puts $out "# each clock's port budgets count from the clock pin of the register nearest its registers'"
puts $out "# mean arrival at every corner, with the tree propagated"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  if {[llength $words] < 4} {
    error "integration_sdc: $name reaches no register"
  }
  set means [lmap corner {slow typical fast} {format %.1f [mean_clock_arrival $name $corner]}]
  puts $out "# $name from [get_full_name [lindex $words 3]]"
  puts $out [format "# %s mean arrival %s ps slow, %s ps typical, %s ps fast" $name {*}$means]
  set slews [lmap corner {slow typical fast} {pin_slew [lindex [get_property $clock sources] 0] $corner}]
  puts $out [format "# %s transition at its pin with the driving cell below %s ps slow, %s ps typical, %s ps fast" $name {*}$slews]
}

set written {}
set done {}
set previous -1
foreach entry $recorded {
  lassign $entry line command text
  if {[dict exists $done "$line $text"]} continue
  dict set done "$line $text" 1

  set comments [comments_above $line]
  if {$command in $exceptions && ![llength $comments]} {
    error "integration_sdc: $command at [file tail $sdc]:$line has no reason above it"
  }
  set block [lindex $block_of [expr {$line - 1}]]
  if {$block != $previous} {
    puts $out ""
    set previous $block
  }
  foreach comment $comments {
    lassign $comment number text_line
    if {[dict exists $written $number]} continue
    dict set written $number 1
    puts $out $text_line
  }
  puts $out $text
}
close $out
file rename -force $::env(RESULT).partial $::env(RESULT)
