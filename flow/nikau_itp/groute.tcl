source $env(FLOW_DIR)/common/libraries.tcl
read_db $env(RESULTS)/5_place.odb
source $env(FLOW_DIR)/common/timing.tcl

# STATIC TEST PINS
# Both sign-off modes hold scan_en and test_mode by case analysis, so their
# transitions are never timed there. The flow leaves them free for hold
# repair of the shift paths, and takes them out of setup, where their
# fan-out trees would draw every repair.
set_false_path -setup -from [get_ports {scan_en test_mode}]

# TRIAL GLOBAL ROUTE
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_report_file $env(REPORTS)/groute_congestion.rpt -verbose
estimate_parasitics -global_routing
source $env(FLOW_DIR)/common/reports.tcl
flow_reports groute

# REGIONS FOR THE OVERFLOW REPORT
# Channels are the gaps between facing partitions, the columns the area
# over the partitions, where only M7 is free for the top.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc box_um {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
foreach index {0 1 2 3 4 5 6 7} { set table($index) [box_um [$block findInst u_table$index]] }
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set regions [list \
  [list column_west 0 0 [lindex $table(0) 2] [lindex $table(1) 3]] \
  [list column_west_north 0 [lindex $table(5) 1] [lindex $table(5) 2] [lindex $table(7) 3]] \
  [list column_east [lindex $table(2) 0] 0 $width [lindex $table(4) 3]] \
  [list channel_t0_t1 0 [lindex $table(0) 3] [lindex $table(0) 2] [lindex $table(1) 1]] \
  [list channel_t2_t3 [lindex $table(2) 0] [lindex $table(2) 3] $width [lindex $table(3) 1]] \
  [list channel_t6_t7 0 [lindex $table(6) 3] [lindex $table(6) 2] [lindex $table(7) 1]] \
  [list hub 0 [lindex $table(1) 3] [lindex $table(1) 2] [lindex $table(5) 1]] \
  [list band [lindex $table(4) 0] [lindex $table(4) 3] $width [expr {[lindex $table(4) 3] + 40.5}]] \
  [list strip [lindex $table(0) 2] 0 [lindex $table(2) 0] [lindex $table(1) 3]]]
foreach index {0 1 2 3 4 5 6 7} { lappend regions [list block_u_table$index {*}$table($index)] }
set channel [open $env(REPORTS)/groute_regions.txt w]
foreach region $regions { puts $channel [join $region " "] }
close $channel

write_db $env(RESULTS)/6_global_route.odb
write_def $env(RESULTS)/6_global_route.def
