source $::env(FLOW_DIR)/technology.tcl
read_db $::env(DB)
set platform_dir $::env(PLATFORM_DIR)

# extraction in a session of its own, since it drops the router's patches from the database
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
