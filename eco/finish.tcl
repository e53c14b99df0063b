source $env(ECO_DIR)/session.tcl
time_design $env(RESULTS)/4_repair.odb

# FILL
# Only the gaps that the new cells left are filled, under names of the ECO's
# own, in the flavours and order of the top's fill.
set fillers {}
foreach flavour $env(VT_FLAVOURS) {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement -prefix ECO1_FILL_ $fillers
global_connect
check_placement -verbose

# DATABASE, DEF AND NETLIST
file mkdir $env(RESULTS)/eco
write_db $env(RESULTS)/eco/final.odb
write_def $env(RESULTS)/eco/final.def
write_verilog $env(RESULTS)/eco/final.v
write_sdc $env(RESULTS)/eco/final.sdc

# PARASITICS AND TIMING
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $env(RESULTS)/eco/final.spef
read_spef $env(RESULTS)/eco/final.spef
read_constraints
check_antennas -report_file $env(REPORTS)/final_antennas.txt
source $env(FLOW_DIR)/common/reports.tcl
flow_reports final
foreach corner {SS FF} {
  report_clock_skew -corner $corner > $env(REPORTS)/final_skew_$corner.txt
  report_checks -path_delay max -corner $corner -format end -group_path_count 3 > $env(REPORTS)/final_setup_$corner.txt
  report_checks -path_delay min -corner $corner -format end -group_path_count 3 > $env(REPORTS)/final_hold_$corner.txt
}
