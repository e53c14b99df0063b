# Views of the routed top for the chip, one corner a session, each with the
# partition's view of that corner. The SDC is read without its driving
# cells, which the model would add to every arc.
set env(SDC_NO_DRIVERS) 1
source $env(FLOW_DIR)/common/libraries.tcl
read_db $env(RESULTS)/eco/final.odb
set ::clock_tree_built 1

# Extraction alone leaves timing on estimated wires, so the model reads the
# hand-off database's own parasitics before its constraints, whose port
# budgets follow the routed clock arrival.
read_spef $env(RESULTS)/eco/final.spef
source $env(FLOW_DIR)/common/timing.tcl

# The static test pins stay out of setup, as in every stage of the top.
set_false_path -setup -from [get_ports {scan_en test_mode}]

file mkdir $env(RESULTS)/views
write_timing_model -library_name nikau_itp_$corner -cell_name nikau_itp $env(RESULTS)/views/nikau_itp_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $env(RESULTS)/views/nikau_itp.lef
}
