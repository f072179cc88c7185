# north edge, west to east: ID lanes, results, the bus out over the trunk, gradients
set centre [expr {$die_width / 2.0}]
set bus_out [port_bits {bus_out[*]}]
set bus_start [expr {$centre - [llength $bus_out] * $pin_step / 2.0}]
place_pin_column $bus_out north $bus_start $pin_step {M5 M7} 1
set west_north [port_bits {res_data[*] res_valid[*] id_ready[*] id_valid[*] id_data[*]}]
place_pin_column $west_north north [expr {$bus_start - $pin_step}] $pin_step {M5 M7} -1
set east_north [port_bits {grad_ready grad_valid[*] grad_data[*]}]
place_pin_column $east_north north [expr {$bus_start + [llength $bus_out] * $pin_step}] $pin_step {M5 M7} 1

# south edge: the clock and reset at the spine, the bus in split on both sides of them, fetch
# lanes further west, test ports further east, so that each half of the channel turns about
# as many signals
place_pin_column [port_bits {core_clk}] south $centre $pin_step {M5}
place_pin_column [port_bits {core_rst_n}] south [expr {$centre + 2 * $pin_step}] $pin_step {M5}
set bus_in [port_bits {bus_in[*]}]
set half [expr {[llength $bus_in] / 2}]
set west_end [place_pin_column [lrange $bus_in 0 [expr {$half - 1}]] south [expr {$centre - 4 * $pin_step}] $pin_step {M5 M7} -1]
set east_end [place_pin_column [lrange $bus_in $half end] south [expr {$centre + 4 * $pin_step}] $pin_step {M5 M7} 1]
place_pin_column [port_bits {fetch_credit[*] fetch_valid[*] fetch_data[*]}] south [expr {$west_end - $pin_step}] $pin_step {M5 M7} -1
place_pin_column [port_bits {scan_en test_mode scan_in[*] scan_out[*]}] south [expr {$east_end + $pin_step}] $pin_step {M5 M7} 1

# east edge at mid-height, in the channel between the east partitions
set ahb [port_bits {hclk hresetn hsel hready htrans[*] hwrite hsize[*] haddr[*] hwdata[*] hrdata[*] hreadyout hresp}]
set middle [expr {$south_channel + $partition_height + $middle_channel / 2.0}]
place_pin_column $ahb east [expr {$middle + [llength $ahb] * $east_pin_step / 2.0}] $east_pin_step {M4 M6} -1
