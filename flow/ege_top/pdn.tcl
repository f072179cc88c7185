# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# trunk rails on M1 and M2 joined straight to M7 straps over the whole die, M8 and M9 from the bumps
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M7 pairs every 5.4 um: the M1 rails between two M2-M7 stacks carried half of the worst drop at
# 10.8 um (run top_route_3: 15.5 mV at the trunk's north end, 7.8 mV under the nearest strap, where a
# tap's clock buffers stand); narrower straps at half the pitch keep the M7 tracks that they take
add_pdn_stripe -grid top -layer M7 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.4 -pitch 10.0 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.4 -pitch 10.0 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7}
add_pdn_connect -grid top -layers {M7 M8}
# the default via arrays break the deck's cut spacing on V6 and V8
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions: their M6 supply pins meet the M7 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells ege_shard
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen
