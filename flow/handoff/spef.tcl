# PARASITICS AT ONE CORNER
# The kit has one set of extraction rules, so the slow and fast files hold
# the same values.
source $env(FLOW_DIR)/common/libraries.tcl
read_db $env(RESULTS)/eco/final.odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $env(HANDOFF_DIR)/$env(DESIGN)_$corner.spef
