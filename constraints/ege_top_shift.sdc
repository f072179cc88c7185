# ege_top, mode shift (scan shift at 100 MHz on both clocks); times in ps, loads in fF
source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# hclk
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mode
# shift mode holds the scan enable high
set_case_analysis 1 [get_ports scan_en]
# test mode opens the clock gates and hands the reset to its pin
set_case_analysis 1 [get_ports test_mode]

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

# in shift every port carries a fifth of the period; the scan ports are the ones that matter
# chain 4 is the fabric domain's, the others the core's
set core_scan_in {}
set core_scan_out {}
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  if {[regexp {^scan_(in|out)\[(\d+)\]$} [get_full_name $port] -> direction chain] && $chain != 4} {
    lappend core_scan_$direction $port
  }
}
set core_inputs [concat [get_ports {id_valid[*] id_data[*] grad_valid[*] grad_data[*] fetch_credit[*] bus_in[*]}] $core_scan_in]
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [concat [get_ports {id_ready[*] res_valid[*] res_data[*] grad_ready fetch_valid[*] fetch_data[*] bus_out[*]}] $core_scan_out]
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set fabric_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn scan_in[4]}]
set_input_delay {*}$fabric -max 2000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set fabric_outputs [get_ports {hrdata[*] hreadyout hresp scan_out[4]}]
set_output_delay {*}$fabric -max 2000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# the core reset drives the core directly in test mode, and keeps a bound of one cycle and
# no hold check
set_max_delay 10000 -from [get_ports core_rst_n] -ignore_clock_latency
set_false_path -hold -from [get_ports core_rst_n]

# crossings between hclk and core_clk: toggles through sync_2ff and data held until the toggle
# arrives, so each path is bounded by one cycle and has no hold check
set_max_delay 10000 -from [get_clocks hclk] -to [get_clocks core_clk] -ignore_clock_latency
set_max_delay 10000 -from [get_clocks core_clk] -to [get_clocks hclk] -ignore_clock_latency
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
