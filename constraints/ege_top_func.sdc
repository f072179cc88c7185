# ege_top, mode func; times in ps, loads in fF
source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# hclk
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mode; the flow leaves scan free, so that shift paths get their hold repair too
if {![info exists ::env(EGE_SCAN_FREE)]} {
  # functional mode holds the scan enable low
  set_case_analysis 0 [get_ports scan_en]
  # functional mode keeps the clock gates and the reset synchronizer in use
  set_case_analysis 0 [get_ports test_mode]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
if {![info exists ::env(EGE_NO_DRIVER)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival hclk]

# id and result lanes, north
set_input_delay {*}$core -max 500 [get_ports {id_valid[*] id_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {id_valid[*] id_data[*]}]
set_output_delay {*}$core -max 400 [get_ports {id_ready[*]}]
set_output_delay {*}$core -min 0 [get_ports {id_ready[*]}]
set_output_delay {*}$core -max 400 [get_ports {res_valid[*] res_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {res_valid[*] res_data[*]}]

# gradient lanes, north
set_input_delay {*}$core -max 500 [get_ports {grad_valid[*] grad_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {grad_valid[*] grad_data[*]}]
set_output_delay {*}$core -max 400 [get_ports grad_ready]
set_output_delay {*}$core -min 0 [get_ports grad_ready]

# fetch lanes, south
set_output_delay {*}$core -max 450 [get_ports {fetch_valid[*] fetch_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {fetch_valid[*] fetch_data[*]}]
set_input_delay {*}$core -max 450 [get_ports {fetch_credit[*]}]
set_input_delay {*}$core -min 0 [get_ports {fetch_credit[*]}]

# row-data bus, south in and north out
set_input_delay {*}$core -max 350 [get_ports {bus_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {bus_in[*]}]
set_output_delay {*}$core -max 350 [get_ports {bus_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {bus_out[*]}]

# scan ports are idle in this mode and still carry a budget, short enough for the wire to a
# partition's scan pins; chain 4 is the fabric domain's
set core_scan_in {}
set core_scan_out {}
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  if {[regexp {^scan_(in|out)\[(\d+)\]$} [get_full_name $port] -> direction chain] && $chain != 4} {
    lappend core_scan_$direction $port
  }
}
set_input_delay {*}$core -max 300 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in

# flow only: timed flat with the partitions' netlists, whose registers clock 13 to 22 ps earlier than
# the spine's at the fast corner and so move the mean arrival, the core inputs read less hold slack
# than at the top alone (bus_in up to 10.7 ps in release_7; fetch_credit[2] -5.95 ps in release_10,
# shift mode), so the flow's hold repair sees those budgets 20 ps shorter. The id and gradient inputs
# keep theirs: with the shorter budget their hold buffers took grad_data[26] to -110.8 ps of setup at
# global route (run record top_grt_5), and flat timing met their hold in release_10.
if {[info exists ::env(EGE_SCAN_FREE)]} {
  set_input_delay {*}$core -min -20 [get_ports {fetch_credit[*] bus_in[*]}]
}
set_output_delay {*}$core -max 300 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max 300 [get_ports {scan_in[4]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$fabric -max 300 [get_ports {scan_out[4]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[4]}]

# AHB-Lite, east; hresetn is released synchronously to hclk, so it is timed as an input
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}]
set_input_delay {*}$fabric -max 1000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_output_delay {*}$fabric -max 1000 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# the core reset is asserted asynchronously and released through reset_sync, so it keeps a
# bound of one core cycle and no hold check
set_max_delay 1000 -from [get_ports core_rst_n] -ignore_clock_latency
set_false_path -hold -from [get_ports core_rst_n]
# flow only: the stages' check for unconstrained endpoints wants a launching clock at the fabric
# domain's synchronizer of the core reset, which has none as an asynchronous input; the bound above
# still applies to every path from the pin
if {[info exists ::env(EGE_SCAN_FREE)]} {
  set_input_delay 0 -clock core_clk [get_ports core_rst_n]
}

# crossings between hclk and core_clk: toggles through sync_2ff and data held until the toggle
# arrives, so each path is bounded by one core cycle and has no hold check
set_max_delay 1000 -from [get_clocks hclk] -to [get_clocks core_clk] -ignore_clock_latency
set_max_delay 1000 -from [get_clocks core_clk] -to [get_clocks hclk] -ignore_clock_latency
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
