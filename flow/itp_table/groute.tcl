source $env(FLOW_DIR)/common/libraries.tcl
read_db $env(RESULTS)/5_place.odb
source $env(FLOW_DIR)/common/timing.tcl

# TRIAL GLOBAL ROUTE
# The kit's derate of 25% on every layer, as the top's M7 budget assumes.
set_global_routing_layer_adjustment M2-M6 0.25
global_route -allow_congestion -congestion_report_file $env(REPORTS)/groute_congestion.rpt -verbose
estimate_parasitics -global_routing
source $env(FLOW_DIR)/common/reports.tcl
flow_reports groute
write_db $env(RESULTS)/6_global_route.odb
