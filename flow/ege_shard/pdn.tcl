# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6; the M6 straps are the partition's supply pins. They end at
# the core edge, short of the signal pins on M6 at the outline
define_pdn_grid -name shard -voltage_domains CORE -pins M6
add_pdn_stripe -grid shard -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid shard -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid shard -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.30
add_pdn_stripe -grid shard -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid shard -layers {M1 M2}
add_pdn_connect -grid shard -layers {M2 M5}
add_pdn_connect -grid shard -layers {M5 M6}

# the memories bring their supply on M4 stripes across their width
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeram_256x128 -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
