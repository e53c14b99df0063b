source $env(FLOW_DIR)/itp_table/session.tcl
read_db $env(RESULTS)/8_route.odb
set ::clock_tree_built 1
source $env(FLOW_DIR)/common/timing.tcl

# FILL
# Every row is filled, as the kit's flow does, with decaps first and plain
# filler cells in the gaps that remain, each gap in the flavour of its
# neighbours so that the implant layers stay whole.
set fillers {}
foreach flavour [concat $env(VT_FLAVOURS) $env(ECO_FLAVOURS)] {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# DATABASE, DEF AND NETLIST
# The DEF is written before extraction, which drops the router's patches.
write_db $env(RESULTS)/final.odb
write_def $env(RESULTS)/final.def
write_verilog $env(RESULTS)/final.v
write_sdc $env(RESULTS)/final.sdc

# PARASITICS AND TIMING
# The kit has one set of extraction rules, so one SPEF serves both corners.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $env(RESULTS)/final.spef
check_antennas -report_file $env(REPORTS)/final_antennas.txt
set check_floorplanning 0
source $env(FLOW_DIR)/common/checks.tcl
source $env(FLOW_DIR)/common/reports.tcl
flow_reports final
foreach corner {SS FF} {
  report_clock_skew -corner $corner > $env(REPORTS)/final_skew_$corner.txt
  report_clock_latency -corner $corner > $env(REPORTS)/final_latency_$corner.txt
}
