# CONSTRAINTS OF ONE MODE
# The SDC picks the register at the mean clock arrival of the routed tree
# when it is read, so it is read with the wires and written back resolved.
source $env(FLOW_DIR)/common/libraries.tcl
read_db $env(RESULTS)/eco/final.odb
read_spef $env(RESULTS)/eco/final.spef
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
write_sdc $env(HANDOFF_DIR)/$env(DESIGN)_$env(SDC_MODE).sdc
