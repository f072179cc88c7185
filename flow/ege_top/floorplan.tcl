source $::env(FLOW_DIR)/common/views.tcl
source $::env(FLOW_DIR)/ege_top/settings.tcl

read_db $::env(SYNTH_ODB)
read_corners [list $::env(SHARD_SLOW_LIB)] [list $::env(SHARD_FAST_LIB)]
read_sdc $::env(SDC)
set_layer_parasitics
set block [ord::get_db_block]

# die over the whole outline; rows are kept only in the trunk below
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# partitions in the quadrants, every one with its pins on the trunk side
set east_x [expr {$partition_width + $trunk_width}]
set north_y [expr {$south_channel + $partition_height + $middle_channel}]
proc place_partition {name x y orient} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "ege_shard"} {
    error "partition $name not found"
  }
  $inst setOrient $orient
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  # setLocation places the origin; the box of a flipped instance is moved back onto the spot
  set box [$inst getBBox]
  $inst setLocation [expr {2 * round($x * 1000) - [$box xMin]}] [expr {2 * round($y * 1000) - [$box yMin]}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "partition %s %s at %.3f %.3f .. %.3f %.3f" $name $orient [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
}
place_partition u_shard0 0 $south_channel R0
place_partition u_shard1 0 $north_y MX
place_partition u_shard2 $east_x $south_channel MY
place_partition u_shard3 $east_x $north_y R180

# trunk rows: from the south channel to the north channel, between the partitions
set site_width 0.054
set row_height 0.27
set trunk_left [expr {ceil($partition_width / $site_width) * $site_width}]
set trunk_right [expr {floor($east_x / $site_width) * $site_width}]
set trunk_bottom [expr {ceil($south_channel / $row_height) * $row_height}]
set trunk_top [expr {floor(($die_height - $north_channel) / $row_height) * $row_height}]
set site [[lindex [$block getRows] 0] getSite]
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
set sites [expr {int(round(($trunk_right - $trunk_left) / $site_width))}]
set rows [expr {int(round(($trunk_top - $trunk_bottom) / $row_height))}]
for {set index 0} {$index < $rows} {incr index} {
  set y [expr {round(($trunk_bottom + $index * $row_height) * 1000)}]
  set orient [expr {$index % 2 ? "MX" : "R0"}]
  odb::dbRow_create $block "trunk_row_$index" $site [expr {round($trunk_left * 1000)}] $y $orient HORIZONTAL $sites [expr {round($site_width * 1000)}]
}
puts [format "trunk %.3f .. %.3f x %.3f .. %.3f, %d rows of %d sites" $trunk_left $trunk_right $trunk_bottom $trunk_top $rows $sites]

# the channels stay plain: the placer may use the trunk alone
proc block_placement {x1 y1 x2 y2} {
  odb::dbBlockage_create [ord::get_db_block] [expr {round($x1 * 1000)}] [expr {round($y1 * 1000)}] [expr {round($x2 * 1000)}] [expr {round($y2 * 1000)}]
}
block_placement 0 0 $die_width $trunk_bottom
block_placement 0 $trunk_top $die_width $die_height
block_placement 0 $trunk_bottom $trunk_left $trunk_top
block_placement $trunk_right $trunk_bottom $die_width $trunk_top

# pins from the pin plan
source $::env(FLOW_DIR)/common/pins.tcl
source $::env(FLOW_DIR)/ege_top/pin_plan.tcl
check_all_pins_placed

# scan flops in place of the plain ones
source $::env(FLOW_DIR)/common/scan.tcl
scan_replace_flops [get_ports scan_en]

# taps every 25 um in the trunk rows
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x 0 -halo_width_y 0

# power grid
source $::env(FLOW_DIR)/ege_top/pdn.tcl

write_db $::env(RESULT)
