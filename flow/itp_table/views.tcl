# Views of the placed partition for the top, one corner a session: with
# several corners loaded, every view would get the slow clock-to-output.
set env(SDC_NO_DRIVERS) 1
source $env(FLOW_DIR)/common/libraries.tcl
read_db $env(RESULTS)/5_place.odb
source $env(FLOW_DIR)/common/timing.tcl
estimate_parasitics -placement

file mkdir $env(RESULTS)/views
write_timing_model -library_name itp_table_$corner -cell_name itp_table $env(RESULTS)/views/itp_table_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $env(RESULTS)/views/itp_table.lef
}
