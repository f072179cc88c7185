# ege_shard, mode func; times in ps, loads in fF
source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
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
# the memory has one typical view, so it takes a wider derate
set_timing_derate -early -cell_delay 0.90 [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]
set_timing_derate -late -cell_delay 1.10 [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]

# drivers and loads
if {![info exists ::env(EGE_NO_DRIVER)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 2.0 [all_outputs]

set outside [at_mean_arrival core_clk]

# lookup link: the spine's issue register drives the macro address through the bucket mux
set lookup_inputs [get_ports {lk_valid lk_hash[*]}]
set_input_delay {*}$outside -max 350 $lookup_inputs
set_input_delay {*}$outside -min 30 $lookup_inputs

# other spine inputs, each taken into a flop near its pin
set link_inputs [get_ports {core_rst_n clear_start kick_limit[*] gr_valid gr_beat[*] gr_slot[*] gr_data[*] win_valid win_write win_macro[*] win_addr[*] win_word[*] win_wdata[*]}]
set_input_delay {*}$outside -max 550 $link_inputs
set_input_delay {*}$outside -min 30 $link_inputs

# results feed the spine's output mux, so they leave early
set result_outputs [get_ports {rs_valid rs_slot[*] rs_new rs_overflow}]
set_output_delay {*}$outside -max 600 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

set link_outputs [get_ports {idle_req clear_busy gr_credit grad_busy win_done win_rdata[*] ev_kick ev_stash ev_insert_fail}]
set_output_delay {*}$outside -max 450 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# scan ports are idle in this mode and still carry a budget; a chain runs from a top port straight to
# the partition pin, so the top's wire takes most of it
set_input_delay {*}$outside -max 750 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 30 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 750 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
