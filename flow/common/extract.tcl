# parasitics of a routed database, in a session of its own: extraction drops the router's patches from
# the database in memory, so the session that writes the database must not extract
source $::env(FLOW_DIR)/common/views.tcl
read_db $::env(ROUTE_ODB)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
