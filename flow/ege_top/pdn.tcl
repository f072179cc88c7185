# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# trunk rails on M1 and M2 joined straight to M7 straps over the whole die, M8 and M9 from the bumps
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M7 pairs of 0.544 um every 10.24 um, placed so that a pair stands 1.0 to 1.1 um inside each edge of the
# trunk's rows (x = 115.182 to 159.462 um; offset 3.91 is the first VSS strap's centre, VDD follows
# 0.64 um east). The worst drop of run top_route_3 (15.5 mV at x = 115.3 um, y = 410.9 um, the
# trunk's north end) and the worst of every other band (VDD on the west edge, VSS on the east edge)
# sat where the M1/M2 rails end at the trunk's edges, fed from one side by a stack 5.7 to 6.3 um
# away, since the next straps stand over the partitions, where no rails run. The pairs every 5.4 um
# tried for it put nine M2-M7 stack columns across the trunk, and the detailed route of run
# release_1 stopped converging (44 to 128 violations on M2 to M7 after iteration 16); this grid has
# five, against four at 10.8 um.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 10.24 -offset 3.91
# M8 and M9 pairs every 5 um: with a pair every 10 um the drop reached 2.13% of VDD over the south-east
# partition (release_3), and on the same routed top it fell to 1.43% with this pitch (run record top_ir_1)
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.4 -pitch 5.0 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.4 -pitch 5.0 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7}
add_pdn_connect -grid top -layers {M7 M8}
# the default via arrays break the deck's cut spacing on V6 and V8
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions: their M6 supply pins meet the M7 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells ege_shard
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen
