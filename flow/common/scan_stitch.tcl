# scan chains by location: flops of one clock domain, cut into equal chains along a serpentine
# through columns, so that each chain stays in one region of the block

proc clock_source {iterm} {
  # walks back from a clock pin through buffers and clock gates to the port
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match CKINV* $master] || [string match INV* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc domain_flops {clock_port} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[clock_source [$inst findITerm CLK]] eq $clock_port} {
      lappend flops $inst
    }
  }
  return $flops
}

proc serpentine_order {flops column_width} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set column [expr {int($x / ($column_width * 1000.0))}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# a synchronizer's first stage is followed at once by its own second stage, so that it feeds
# nothing else; the second stage is the flop whose D the first stage drives, directly or
# through one inverter (the flops have only QN)
proc second_stage {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  foreach iterm [[lindex $nets 0] getITerms] {
    set load [$iterm getInst]
    if {[string match INV* [[$load getMaster] getName]] && [$iterm isInputSignal]} {
      lappend nets [[$load findITerm Y] getNet]
    }
  }
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        return [$iterm getInst]
      }
    }
  }
  return ""
}

proc keep_synchronizers_whole {flops} {
  set partner {}
  set first {}
  foreach inst $flops {
    if {[regexp {stage1} [$inst getName]]} {
      set second [second_stage $inst]
      if {$second eq ""} {
        error "scan: synchronizer stage [$inst getName] drives no second stage"
      }
      dict set partner [$second getName] 1
      dict set first [$inst getName] $second
    }
  }
  set result {}
  set placed {}
  foreach inst $flops {
    set name [$inst getName]
    if {[dict exists $placed $name] || [dict exists $partner $name]} continue
    lappend result $inst
    dict set placed $name 1
    if {[dict exists $first $name]} {
      set second [dict get $first $name]
      lappend result $second
      dict set placed [$second getName] 1
    }
  }
  if {[llength $result] != [llength $flops]} {
    error "scan: lost flops while ordering synchronizers ([llength $result] of [llength $flops])"
  }
  return $result
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc drive_port_from {port_name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    # a tie cell that drove only this port goes with it
    if {[llength [$old getBTerms]] == 0} {
      set sinks 0
      set ties {}
      foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend ties [$iterm getInst]
        } else {
          incr sinks
        }
      }
      if {$sinks == 0} {
        foreach tie $ties {
          odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $old
      }
    }
  }
  $bterm connect $net
}

# chains: list of {clock_port {scan_in ports} {scan_out ports}}
proc stitch_chains {chains {column_width 10.0}} {
  foreach chain $chains {
    lassign $chain clock_port inputs outputs
    set flops [domain_flops $clock_port]
    set count [llength $inputs]
    if {[llength $flops] < $count} {
      error "scan: $clock_port has [llength $flops] flops for $count chains"
    }
    set ordered [keep_synchronizers_whole [serpentine_order $flops $column_width]]
    set per_chain [expr {int(ceil([llength $ordered] / double($count)))}]
    set groups {}
    set members {}
    foreach inst $ordered {
      lappend members $inst
      # a chain never ends between the two stages of a synchronizer
      if {[llength $members] >= $per_chain && ![string match *stage1* [$inst getName]] && [llength $groups] < $count - 1} {
        lappend groups $members
        set members {}
      }
    }
    lappend groups $members
    for {set index 0} {$index < $count} {incr index} {
      set members [lindex $groups $index]
      if {![llength $members]} {
        error "scan: chain $index of $clock_port is empty"
      }
      set previous [port_net [lindex $inputs $index]]
      foreach inst $members {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
      }
      drive_port_from [lindex $outputs $index] $previous
      puts "scan: chain [lindex $inputs $index] -> [lindex $outputs $index], $clock_port, [llength $members] flops"
    }
  }
}
