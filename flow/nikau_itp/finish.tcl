source $env(FLOW_DIR)/nikau_itp/session.tcl
read_db $env(RESULTS)/8_route.odb
set ::clock_tree_built 1
source $env(FLOW_DIR)/common/timing.tcl

# STATIC TEST PINS
# Both sign-off modes hold scan_en and test_mode by case analysis, so their
# transitions are never timed there. The flow leaves them free for hold
# repair of the shift paths, and takes them out of setup, where their
# fan-out trees would draw every repair.
set_false_path -setup -from [get_ports {scan_en test_mode}]

# FILL
# Every row is filled, decaps first, each gap in the flavour of its
# neighbours so that the implant layers stay whole.
set fillers {}
foreach flavour $env(VT_FLAVOURS) {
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
# The kit has one set of extraction rules. The SPEF is read back so that
# both corners carry it, which extraction alone leaves to the slow one.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $env(RESULTS)/final.spef
read_spef $env(RESULTS)/final.spef
read_constraints
check_antennas -report_file $env(REPORTS)/final_antennas.txt
set check_floorplanning 0
source $env(FLOW_DIR)/common/checks.tcl
source $env(FLOW_DIR)/common/reports.tcl
flow_reports final
foreach corner {SS FF} {
  report_clock_skew -corner $corner > $env(REPORTS)/final_skew_$corner.txt
  report_clock_latency -corner $corner > $env(REPORTS)/final_latency_$corner.txt
  report_checks -path_delay max -corner $corner -format end -group_path_count 3 > $env(REPORTS)/final_setup_$corner.txt
  report_checks -path_delay min -corner $corner -format end -group_path_count 3 > $env(REPORTS)/final_hold_$corner.txt
}
