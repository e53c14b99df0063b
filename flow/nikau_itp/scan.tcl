source $env(FLOW_DIR)/common/libraries.tcl
read_db $env(RESULTS)/2_pdn.odb
source $env(FLOW_DIR)/common/timing.tcl
source $env(FLOW_DIR)/scan/swap.tcl

scan_swap scan_en
global_connect
write_db $env(RESULTS)/3_scan.odb
