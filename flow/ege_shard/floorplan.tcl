source $::env(FLOW_DIR)/common/views.tcl
source $::env(FLOW_DIR)/ege_shard/settings.tcl

read_db $::env(SYNTH_ODB)
read_corners
read_sdc $::env(SDC)
set_layer_parasitics
set block [ord::get_db_block]

# die and rows
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# macros by role
set macro_width 16.72
set macro_height 84.0
set lower_y $macro_bottom
set upper_y [expr {$macro_bottom + $macro_height + $macro_gap}]
set column_b [expr {$accumulator_column_a + $macro_width + $adder_channel}]
set table_column [expr {$die_width - $core_margin - $link_strip - $macro_width}]

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

proc place_memory {name x y orient} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "memory $name not found"
  }
  place_macro -macro_name $name -location [list [snap $x 0.054] [snap $y 0.27]] -orientation $orient
}

# a macro in R0 has its pins on the west edge with the read data low; MY turns the pins east and
# MX puts the read data high, so each pair meets with its read data at the middle
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend memories [$inst getName]
  }
}
if {[llength $memories] != 6} {
  error "expected six memories, found [llength $memories]: $memories"
}
foreach name $memories {
  switch -glob $name {
    *u_way0_ram* { place_memory $name $table_column $upper_y MY }
    *u_way1_ram* { place_memory $name $table_column $lower_y R180 }
    *u_acc0_ram* { place_memory $name $accumulator_column_a $upper_y MY }
    *u_acc1_ram* { place_memory $name $accumulator_column_a $lower_y R180 }
    *u_acc2_ram* { place_memory $name $column_b $upper_y R0 }
    *u_acc3_ram* { place_memory $name $column_b $lower_y MX }
    default { error "memory $name has no place" }
  }
}

# pins: the link group from the north end of the east edge, the clock at its middle
source $::env(FLOW_DIR)/common/pins.tcl
set link_ports [port_bits {
  lk_valid lk_hash[*]
  rs_valid rs_slot[*] rs_new rs_overflow idle_req
  gr_valid gr_beat[*] gr_slot[*] gr_data[*] gr_credit grad_busy
  win_valid win_write win_macro[*] win_addr[*] win_word[*] win_wdata[*] win_done win_rdata[*]
  clear_start kick_limit[*] clear_busy ev_kick ev_stash ev_insert_fail
  core_rst_n
}]
set pin_bottom [place_pin_column $link_ports east $pin_group_top $pin_step {M4 M6}]
puts "link pins from $pin_group_top down to $pin_bottom um"
place_pin_column [port_bits {core_clk}] east [expr {$die_height / 2.0}] $pin_step {M6}
set test_ports [port_bits {scan_en test_mode scan_in[*] scan_out[*]}]
place_pin_column $test_ports east [expr {$die_height / 2.0 - 2.0}] $pin_step {M4 M6}
check_all_pins_placed

# scan flops in place of the plain ones
source $::env(FLOW_DIR)/common/scan.tcl
scan_replace_flops [get_ports scan_en]

# rows stop short of the macros, and taps every 25 um
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# power grid
source $::env(FLOW_DIR)/ege_shard/pdn.tcl

write_db $::env(RESULT)
