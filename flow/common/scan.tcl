# scan flops: every plain flop of the platform becomes the scan flop of its drive and flavour
proc scan_master {name} {
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $name -> drive flavour]} {
    return ""
  }
  return "SDFHx${drive}_ASAP7_75t_${flavour}"
}

proc scan_replace_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm [get_full_name $enable_port]] getNet]
  set replaced 0
  set left {}
  foreach inst [$block getInsts] {
    set old_master [$inst getMaster]
    if {[$old_master getType] ne "CORE"} continue
    set master_name [$old_master getName]
    if {![string match DFF* $master_name] && ![string match SDF* $master_name]} continue
    set new_name [scan_master $master_name]
    if {$new_name eq ""} {
      lappend left "[$inst getName] ($master_name)"
      continue
    }
    set new_master [$db findMaster $new_name]
    set name [$inst getName]
    set nets {}
    foreach term {CLK D QN} {
      set iterm [$inst findITerm $term]
      dict set nets $term [$iterm getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $new_master $name]
    dict for {term net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $term] connect $net
      }
    }
    [$flop findITerm SE] connect $enable_net
    # a flop shifts its own output until the chains are stitched after placement
    [$flop findITerm SI] connect [dict get $nets QN]
    incr replaced
  }
  puts "scan: $replaced flops replaced"
  if {[llength $left]} {
    puts "scan: flops kept as they are: [join $left {, }]"
  }
}
