# ege_shard, mode shift (scan shift at 100 MHz); times in ps, loads in fF
source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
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
# the memory has one typical view, so it takes a wider derate
set_timing_derate -early -cell_delay 0.90 [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]
set_timing_derate -late -cell_delay 1.10 [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]

# drivers and loads
if {![info exists ::env(EGE_NO_DRIVER)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 2.0 [all_outputs]

set outside [at_mean_arrival core_clk]

# in shift every port carries a fifth of the period; the scan ports are the ones that matter
set_input_delay {*}$outside -max 2000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 30 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
