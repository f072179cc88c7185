source [file join [file dirname [info script]] .. flow common views.tcl]
suppress_msg 1212
set result [open $::env(FLAT_RESULT) w]
set folder [file dirname $::env(FLAT_RESULT)]

# one corner a session, so that each view keeps its own delays
foreach file [kit_libs [dict get {slow SS fast FF} $::env(FLAT_CORNER)]] {
  read_liberty $file
}

# both levels linked as one design
read_verilog $::env(FLAT_SHARD_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design ege_top
set partitions [get_cells -quiet -filter {ref_name == ege_shard} *]
foreach partition $partitions {
  puts $result "partition\t[get_full_name $partition]\t[get_property $partition is_hierarchical]"
}

# parasitics: the top's own, and the partition's once for each placement
puts "flat: spef begin"
read_spef $::env(FLAT_TOP_SPEF)
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $::env(FLAT_SHARD_SPEF)
}
puts "flat: spef end"

# unannotated drivers; one without loads times nothing and is only counted
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set kind ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partial]} {
    set kind [expr {$partial eq "" ? "unannotated" : "partial"}]
    continue
  }
  if {$kind eq "" || ![regexp {^( +)(\S+)$} $line -> indent name]} continue
  # a partly annotated driver is followed by the loads that its network misses, one level deeper
  if {[string length $indent] > 1} {
    puts $result "missing\t$name"
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin in {"" NULL}} {
    error "report_parasitic_annotation names $name, which is no pin"
  }
  set loads 0
  set edges [[lindex [$pin vertices] end] out_edge_iterator]
  while {[$edges has_next]} {
    if {[[$edges next] role] eq "wire"} { incr loads }
  }
  $edges finish
  puts $result "$kind\t$name\t$loads"
}
flush $result

# constraints as sign-off reads them, after the clock tree
if {$::env(FLAT_PROPAGATED)} {
  set ::clock_tree_built 1
}
puts "flat: sdc begin"
read_sdc $::env(FLAT_SDC)
puts "flat: sdc end"
foreach clock [all_clocks] {
  puts $result "clock\t[get_name $clock]\t[$clock is_propagated]"
}

# worst slack and total negative slack, in ps
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  if {$worst > 1e20} {
    set worst none
  } else {
    set worst [format %.2f [expr {$worst * 1e12}]]
  }
  puts $result "slack\t$check\t$worst\t[format %.2f [expr {[sta::total_negative_slack_cmd $side] * 1e12}]]"
  report_checks -path_delay $side -group_path_count 1 -format json > [file join $folder worst_$check.json]
  puts $result "worst\t$check\tworst_$check.json"
}

# paths across each partition boundary, into it and out of it
foreach partition $partitions {
  set name [get_full_name $partition]
  foreach direction {in out} {
    set pins [get_pins -quiet -filter "direction == [dict get {in input out output} $direction]" $name/*]
    if {![llength $pins]} continue
    foreach {check side} {setup max hold min} {
      set file [file join $folder crossing_${check}_${name}_${direction}.json]
      report_checks -through $pins -path_delay $side -group_path_count $::env(FLAT_PATHS) -endpoint_path_count 1 -format json > $file
      puts $result "crossing\t$check\t$name\t$direction\t[file tail $file]"
    }
  }
}

puts $result done
close $result
