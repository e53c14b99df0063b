source $env(FLOW_DIR)/itp_table/session.tcl
read_db $env(RESULTS)/7_cts.odb
set ::clock_tree_built 1
source $env(FLOW_DIR)/common/timing.tcl
set_wire_rc -clock -layer M5

# GLOBAL ROUTE
# The kit's derate of 25% on every layer. Without -allow_congestion the stage
# stops where congestion leaves a gcell edge with no free track, so such a
# placement never reaches detailed routing.
set_global_routing_layer_adjustment $env(ROUTING_LAYERS) 0.25
global_route -congestion_report_file $env(REPORTS)/route_congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_design
repair_timing -setup -repair_tns 100
repair_hold $env(HOLD_MARGIN) $env(PORT_HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $env(REPORTS)/route_congestion_repair.rpt

estimate_parasitics -global_routing
source $env(FLOW_DIR)/common/reports.tcl
flow_reports groute_final

# DETAILED ROUTE
# M1 serves only to reach cell pins, so signal wires run from M2 to M6 and
# nothing is routed above the supply pins on M6.
lassign [split $env(ROUTING_LAYERS) -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $env(REPORTS)/route_drc.rpt -verbose 1

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this is expected to find
# nothing. It runs so that a changed LEF would not pass unseen.
check_antennas -report_file $env(REPORTS)/route_antennas.txt
repair_antennas -ratio_margin 30
if {[check_antennas]} {
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $env(REPORTS)/route_drc.rpt -verbose 1
}

# REPAIR ON EXTRACTED WIRES
# Hold misses of a few picoseconds appear once the wires are extracted, at
# macro inputs and input ports, so the routed design is repaired once more.
source $env(TOOLS_DIR)/routed_repair.tcl
repair_routed $env(HOLD_MARGIN) $env(PORT_HOLD_MARGIN) "-ext_model_file $platform_dir/rcx_patterns.rules"

write_db $env(RESULTS)/8_route.odb
