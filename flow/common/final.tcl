# the written views, extraction and the final timing at both corners
source $::env(FLOW_DIR)/common/views.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/clock.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/route.tcl

read_db $::env(ROUTE_ODB)

# the grid's stacked vias from M2 to M7 come with V6 cuts 34 nm apart, where the deck asks for 45 nm
# (V6.S.1-2-3, 39,473 markers on the first routed top); each such via is respaced within its width,
# which only takes cuts away
set block [ord::get_db_block]
set cut_spacing [expr {round(0.046 * [$block getDbUnitsPerMicron])}]
foreach via [$block getVias] {
  if {![$via hasParams]} continue
  set params [$via getViaParams]
  if {[[$params getCutLayer] getName] ne "V6" || [$params getXCutSpacing] >= $cut_spacing} continue
  set cuts [expr {[$params getNumCutCols] * [$params getNumCutRows]}]
  set width [expr {[$params getNumCutCols] * ([$params getXCutSize] + [$params getXCutSpacing]) - [$params getXCutSpacing]}]
  set height [expr {[$params getNumCutRows] * ([$params getYCutSize] + [$params getYCutSpacing]) - [$params getYCutSpacing]}]
  $params setXCutSpacing $cut_spacing
  $params setYCutSpacing $cut_spacing
  $params setNumCutCols [expr {($width + $cut_spacing) / ([$params getXCutSize] + $cut_spacing)}]
  $params setNumCutRows [expr {($height + $cut_spacing) / ([$params getYCutSize] + $cut_spacing)}]
  $via setViaParams $params
  puts "final: [$via getName] respaced, $cuts cuts to [expr {[$params getNumCutCols] * [$params getNumCutRows]}]"
}

source $::env(FLOW_DIR)/common/stage_checks.tcl
check_macros_legal
check_supplies_connected

# the database and DEF are written before extraction, which drops the router's patches
set out $::env(FINAL_DIR)
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v

if {[info exists ::env(SHARD_SLOW_LIB)]} {
  read_corners [list $::env(SHARD_SLOW_LIB)] [list $::env(SHARD_FAST_LIB)]
} else {
  read_corners
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
check_constrained
set_layer_parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/6_final.spef
# timing read from the written SPEF: the session's own extraction gave other figures than sign-off
read_spef -corner slow $out/6_final.spef
read_spef -corner fast $out/6_final.spef
source $::env(FLOW_DIR)/common/report_timing.tcl
report_clock_skew
report_stage_timing
