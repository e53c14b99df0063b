# Views of the routed partition for the top, one corner a session: with
# several corners loaded, every view would get the slow clock-to-output.
# The SDC is read without its driving cells, which the model would add to
# every arc.
set env(SDC_NO_DRIVERS) 1
source $env(FLOW_DIR)/common/libraries.tcl
read_db $env(RESULTS)/eco/final.odb
set ::clock_tree_built 1

# Extraction alone leaves timing on estimated wires, so the model reads the
# hand-off database's own parasitics before its constraints.
read_spef $env(RESULTS)/eco/final.spef
source $env(FLOW_DIR)/common/timing.tcl

file mkdir $env(RESULTS)/views
write_timing_model -library_name itp_table_$corner -cell_name itp_table $env(RESULTS)/views/itp_table_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $env(RESULTS)/views/itp_table.lef
}
