# north edge: the ID lanes over the trunk, where the shard bits are computed before the ingress
# register within the input budget; results west of them and gradients east, the registered bus
# out on the outer sides, 414 bits west and 162 east, so that each half of the north channel
# turns about 425 signals
set centre [expr {$die_width / 2.0}]
set id_lanes [port_bits {id_ready[*] id_valid[*] id_data[*]}]
set id_start [expr {$centre - [llength $id_lanes] * $pin_step / 2.0}]
set id_end [place_pin_column $id_lanes north $id_start $pin_step {M5 M7} 1]
set west_end [place_pin_column [port_bits {res_valid[*] res_data[*]}] north [expr {$id_start - $pin_step}] $pin_step {M5 M7} -1]
set east_end [place_pin_column [port_bits {grad_ready grad_valid[*] grad_data[*]}] north $id_end $pin_step {M5 M7} 1]
set bus_out [port_bits {bus_out[*]}]
set west_bus 414
place_pin_column [lrange $bus_out 0 [expr {$west_bus - 1}]] north $west_end $pin_step {M5 M7} -1
place_pin_column [lrange $bus_out $west_bus end] north $east_end $pin_step {M5 M7} 1

# south edge: the clock and reset at the spine, the bus in split on both sides of them, then the
# fetch lanes two on each side and the test ports east, so that each half of the channel turns
# about as many signals
place_pin_column [port_bits {core_clk}] south $centre $pin_step {M5}
place_pin_column [port_bits {core_rst_n}] south [expr {$centre + 2 * $pin_step}] $pin_step {M5}
set bus_in [port_bits {bus_in[*]}]
set half [expr {[llength $bus_in] / 2}]
set west_end [place_pin_column [lrange $bus_in 0 [expr {$half - 1}]] south [expr {$centre - 4 * $pin_step}] $pin_step {M5 M7} -1]
set east_end [place_pin_column [lrange $bus_in $half end] south [expr {$centre + 4 * $pin_step}] $pin_step {M5 M7} 1]
set west_fetch [port_bits {fetch_credit[1] fetch_credit[0] fetch_valid[1] fetch_valid[0]}]
set east_fetch [port_bits {fetch_credit[3] fetch_credit[2] fetch_valid[3] fetch_valid[2]}]
for {set bit 149} {$bit >= 0} {incr bit -1} {
  lappend west_fetch "fetch_data\[$bit\]"
}
for {set bit 299} {$bit >= 150} {incr bit -1} {
  lappend east_fetch "fetch_data\[$bit\]"
}
place_pin_column $west_fetch south [expr {$west_end - $pin_step}] $pin_step {M5 M7} -1
set east_end [place_pin_column $east_fetch south [expr {$east_end + $pin_step}] $pin_step {M5 M7} 1]
place_pin_column [port_bits {scan_en test_mode scan_in[*] scan_out[*]}] south [expr {$east_end + $pin_step}] $pin_step {M5 M7} 1

# east edge at mid-height, in the channel between the east partitions
set ahb [port_bits {hclk hresetn hsel hready htrans[*] hwrite hsize[*] haddr[*] hwdata[*] hrdata[*] hreadyout hresp}]
set middle [expr {$south_channel + $partition_height + $middle_channel / 2.0}]
place_pin_column $ahb east [expr {$middle + [llength $ahb] * $east_pin_step / 2.0}] $east_pin_step {M4 M6} -1
