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
# nothing else; the second stage is the flop whose D the first stage drives, directly or through
# inverters and buffers (the flops have only QN, and hold repair may pad the path)
proc second_stage {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  for {set index 0} {$index < [llength $nets] && $index < 16} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set load [$iterm getInst]
      if {[regexp {^(INV|BUF)} [[$load getMaster] getName]] && [$iterm isInputSignal]} {
        lappend nets [[$load findITerm Y] getNet]
      }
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

# after the clock tree, each chain is reordered by the driver of its flops' clock net (a tree buffer
# or a clock gate copy), so that the shift path between neighbours sees no skew; stitched by location
# alone, neighbours sat on different leaves and hold repair put a buffer on nearly every scan input
# (run record top_cts_4)

proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the net that feeds a chain's first flop: the output of the scan input's port buffer
proc chain_head {port_name} {
  set net [port_net $port_name]
  for {set hop 0} {$hop < 16} {incr hop} {
    set driver [net_driver $net]
    if {$driver ne "" && [regexp {^input\d+$} [[$driver getInst] getName]]} {
      return $net
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
        lappend next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {[llength $next] != 1} {
      error "scan: no single path from $port_name to its chain"
    }
    set net [lindex $next 0]
  }
  error "scan: no port buffer after $port_name"
}

# the pin that the last flop drives: the input of the scan output's port buffer
proc chain_tail {port_name} {
  set net [port_net $port_name]
  for {set hop 0} {$hop < 16} {incr hop} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      error "scan: $port_name has no driver"
    }
    set inst [$driver getInst]
    if {[regexp {^output\d+$} [$inst getName]]} {
      return [$inst findITerm A]
    }
    if {![is_buffer $inst]} {
      error "scan: $port_name is driven by [$inst getName], not by its port buffer"
    }
    set net [[$inst findITerm A] getNet]
  }
  error "scan: no port buffer before $port_name"
}

# the next scan input on a chain, through any buffers on the net; "" at the chain's end
proc next_on_chain {net tail} {
  set frontier [list $net]
  set found {}
  for {set hop 0} {$hop < 16 && [llength $frontier]} {incr hop} {
    set buffered {}
    foreach candidate $frontier {
      foreach iterm [$candidate getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
          lappend found $inst
        } elseif {$iterm eq $tail} {
          return ""
        } elseif {[is_buffer $inst]} {
          lappend buffered [[$inst findITerm Y] getNet]
        }
      }
    }
    if {[llength $found]} {
      break
    }
    set frontier $buffered
  }
  if {[llength $found] != 1} {
    error "scan: net [$net getName] feeds [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

proc chain_flops {head tail} {
  set flops {}
  set net $head
  while {[set next [next_on_chain $net $tail]] ne ""} {
    lappend flops $next
    if {[llength $flops] > 100000} {
      error "scan: chain from [$head getName] does not end"
    }
    set net [[$next findITerm QN] getNet]
  }
  return $flops
}

# a buffer left driving nothing after the restitch goes, and so does the one before it
proc remove_dangling {net} {
  set removed 0
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads} {
      break
    }
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      break
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      break
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}

proc leaf_arrival {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {![llength $pin]} {
    return 0.0
  }
  set arrival [get_property $pin arrival_min_rise]
  return [expr {[string is double -strict $arrival] ? $arrival : 0.0}]
}

# flops in order: leaf groups along a serpentine of columns and bands, within a band the
# later-clocked groups first, and within a group by nearest neighbour
proc leaf_order {flops column_width band_height} {
  set second_of {}
  set is_second {}
  foreach inst $flops {
    if {[regexp {stage1} [$inst getName]]} {
      set second [second_stage $inst]
      if {$second eq "" || [lsearch -exact $flops $second] < 0} {
        error "scan: synchronizer stage [$inst getName] has no second stage on its chain"
      }
      dict set second_of $inst $second
      dict set is_second $second 1
    }
  }

  set groups {}
  set leaves {}
  foreach inst $flops {
    if {[dict exists $is_second $inst]} continue
    set leaf [clock_leaf $inst]
    set key [expr {$leaf eq "" ? [[[$inst findITerm CLK] getNet] getName] : "[[$leaf getInst] getName]"}]
    set unit [list $inst]
    if {[dict exists $second_of $inst]} {
      lappend unit [dict get $second_of $inst]
    }
    dict lappend groups $key $unit
    dict set leaves $key $leaf
  }

  set keyed {}
  dict for {key units} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach unit $units {
      lassign [[lindex $unit 0] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $units] / 1000.0}]
    set y [expr {$sum_y / [llength $units] / 1000.0}]
    set column [expr {int($x / $column_width)}]
    set band [expr {int($y / $band_height)}]
    set along [expr {$column % 2 ? -$band : $band}]
    set leaf [dict get $leaves $key]
    set arrival [expr {$leaf eq "" ? 0.0 : [leaf_arrival $leaf]}]
    lappend keyed [list $column $along $arrival $key]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 [lsort -real -decreasing -index 2 $keyed]]]

  set ordered {}
  set here {}
  foreach item $keyed {
    set left [dict get $groups [lindex $item 3]]
    while {[llength $left]} {
      set best 0
      if {[llength $here]} {
        set best_distance 1e30
        for {set index 0} {$index < [llength $left]} {incr index} {
          lassign [[lindex $left $index 0] getLocation] x y
          set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best $index
          }
        }
      }
      set unit [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend ordered {*}$unit
      set here [[lindex $unit end] getLocation]
    }
  }
  if {[llength $ordered] != [llength $flops]} {
    error "scan: lost flops while ordering by leaf ([llength $ordered] of [llength $flops])"
  }
  return $ordered
}

# chains: list of {clock_port {scan_in ports} {scan_out ports}}; the chains of one entry are
# taken apart and cut again into equal lengths, and their ports and port buffers stay
proc restitch_by_leaf {chains {column_width 20.0} {band_height 10.0}} {
  foreach chain $chains {
    lassign $chain clock_port inputs outputs
    set heads {}
    set tails {}
    set flops {}
    foreach input $inputs output $outputs {
      set head [chain_head $input]
      set tail [chain_tail $output]
      set members [chain_flops $head $tail]
      if {![llength $members]} {
        error "scan: chain $input -> $output holds no flop"
      }
      lappend heads $head
      lappend tails $tail
      lappend flops {*}$members
    }
    foreach inst $flops {
      set source [clock_source [$inst findITerm CLK]]
      if {$source ne $clock_port} {
        error "scan: [$inst getName] on a $clock_port chain is clocked from '$source'"
      }
    }

    set ordered [leaf_order $flops $column_width $band_height]
    set count [llength $inputs]
    set per_chain [expr {int(ceil([llength $ordered] / double($count)))}]
    set groups {}
    set members {}
    foreach inst $ordered {
      lappend members $inst
      if {[llength $members] >= $per_chain && ![string match *stage1* [$inst getName]] && [llength $groups] < $count - 1} {
        lappend groups $members
        set members {}
      }
    }
    lappend groups $members

    # old scan nets are kept to sweep the buffers that served them
    set old_nets {}
    foreach inst $flops {
      set si [$inst findITerm SI]
      lappend old_nets [[$si getNet] getName]
      $si disconnect
    }
    foreach tail $tails {
      lappend old_nets [[$tail getNet] getName]
      $tail disconnect
    }

    foreach members $groups head $heads tail $tails input $inputs output $outputs {
      if {![llength $members]} {
        error "scan: chain $input of $clock_port is empty"
      }
      set previous $head
      set hops 0
      set leaf [clock_leaf [lindex $members 0]]
      foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        set next_leaf [clock_leaf $inst]
        if {$next_leaf ne $leaf} {
          incr hops
          set leaf $next_leaf
        }
      }
      $tail connect $previous
      puts "scan: chain $input -> $output, $clock_port, [llength $members] flops, $hops changes of leaf"
    }

    set removed 0
    set block [ord::get_db_block]
    foreach name [lsort -unique $old_nets] {
      set net [$block findNet $name]
      if {$net ne "NULL"} {
        incr removed [remove_dangling $net]
      }
    }
    puts "scan: $removed buffers left without a load removed"
  }
}
