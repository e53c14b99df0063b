source $env(FLOW_DIR)/common/libraries.tcl
read_db $env(RESULTS)/4_global_place.odb
source $env(FLOW_DIR)/common/timing.tcl

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -routability_driven -density $env(PLACE_DENSITY) -skip_io
source $env(FLOW_DIR)/common/port_registers.tcl
place_port_registers 2.0
detailed_placement

# REPAIR
# scan_en and the synchronous reset reach every flop. A fanout limit for the
# repair step alone builds their buffer trees, and the SDC stays untouched.
set_max_fanout 24 [current_design]
estimate_parasitics -placement
repair_design -max_wire_length 500
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
improve_placement
global_connect

# REPORTS
estimate_parasitics -placement
source $env(FLOW_DIR)/common/reports.tcl
flow_reports place
set check_floorplanning 0
source $env(FLOW_DIR)/common/checks.tcl
write_db $env(RESULTS)/5_place.odb
write_def $env(RESULTS)/5_place.def
