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
# the stacks from the rails to M7 at two cuts a layer on the tracks, 0.096 um apart: with the full arrays
# each stack put a 0.52 um M3 pad every 0.54 um under every M7 strap, 15 M3 tracks closed per strap, and
# the routed top kept spacing markers against them (release_8). Two cuts on adjacent tracks (0.048 um)
# stood 24 nm apart on V4 against the deck's 33 nm (run record top_pdn_1); at 0.096 um the cuts stand
# 54 nm apart on V2 and V3, 72 nm on V4 and 64 nm on V6 (deck: 18 to 30, 33 and 45 nm), and the M3 pad
# is 0.09 um wide. V5 has one cut either way.
add_pdn_connect -grid top -layers {M2 M7} -max_columns 2 -ongrid {M3 M4 M5} -cut_pitch {0.096 0.096}
add_pdn_connect -grid top -layers {M7 M8}
# the default via arrays break the deck's cut spacing on V6 and V8
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions: their M6 supply pins meet the M7 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells ege_shard
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen
