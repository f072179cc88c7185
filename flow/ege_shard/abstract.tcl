# one corner a session, so that each view keeps its own delays
source $::env(FLOW_DIR)/common/views.tcl
set corner $::env(ABSTRACT_CORNER)

source $platform_dir/liberty_suppressions.tcl
foreach file [kit_libs [dict get {slow SS typical TT fast FF} $corner]] {
  read_liberty $file
}
read_db $::env(BLOCK_ODB)
set ::env(EGE_NO_DRIVER) 1
read_sdc $::env(SDC)
set_layer_parasitics
if {[info exists ::env(BLOCK_SPEF)]} {
  read_spef $::env(BLOCK_SPEF)
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ege_shard_$corner $::env(ABSTRACT_DIR)/ege_shard_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/ege_shard.lef
}
