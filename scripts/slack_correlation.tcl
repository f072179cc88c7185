# endpoint slacks of one database on estimated or extracted parasitics, for scripts/slack_correlation.py
source $::env(FLOW_DIR)/common/views.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl

# the platform's figures, for a build made before the level had its own fit
if {[info exists ::env(PLATFORM_RC)]} {
  unset -nocomplain ::layer_rc_file
}

read_db $::env(ODB)
if {[info exists ::env(SHARD_SLOW_LIB)]} {
  read_corners [list $::env(SHARD_SLOW_LIB)] [list $::env(SHARD_FAST_LIB)]
} else {
  read_corners
}
set ::clock_tree_built 1
read_sdc $::env(SDC)

if {$::env(PARASITICS) eq "global_route"} {
  set_layer_parasitics
  if {[catch {estimate_parasitics -global_routing} message]} {
    puts "slack_correlation: no global route in $::env(ODB): $message"
    exit 1
  }
} else {
  read_spef -corner slow $::env(PARASITICS)
  read_spef -corner fast $::env(PARASITICS)
}

# the endpoints come from the first database read, so that both sides report the same ones
set out [open $::env(OUT) w]
foreach {check corner minmax} {setup slow max hold fast min} {
  if {[info exists ::env(ENDS)]} {
    set handle [open $::env(ENDS).$check]
    set ends [split [string trim [read $handle]] "\n"]
    close $handle
  } else {
    set ends {}
    foreach path [find_timing_paths -path_delay $minmax -corner $corner -group_path_count $::env(COUNT) -endpoint_path_count 1] {
      lappend ends [get_full_name [get_property $path endpoint]]
    }
  }
  puts $out "WORST $check [format %.2f [expr {[sta::worst_slack_cmd $minmax] * 1e12}]]"
  foreach end $ends {
    set path [lindex [find_timing_paths -to $end -path_delay $minmax -corner $corner] 0]
    if {$path eq ""} {
      puts $out "END $check $end none"
    } else {
      puts $out "END $check $end [format %.2f [get_property $path slack]]"
    }
  }
}
close $out
