source flow/setup.tcl
read_checkpoint $::env(EXTRACT_STAGE)

# Extraction drops the detailed router's patches from the database, so it runs in a session of its own that writes only
# the parasitics. One set of rules serves both corners.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $flow_dir/$::env(EXTRACT_STAGE).spef
