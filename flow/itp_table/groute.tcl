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
# REGIONS FOR THE OVERFLOW REPORT
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set channel [open $env(REPORTS)/groute_regions.txt w]
puts $channel "core 0 0 [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $channel "block_[$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
close $channel

write_db $env(RESULTS)/6_global_route.odb
write_def $env(RESULTS)/6_global_route.def
