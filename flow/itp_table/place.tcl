source $env(FLOW_DIR)/common/libraries.tcl
read_db $env(RESULTS)/4_global_place.odb
source $env(FLOW_DIR)/common/timing.tcl

# TIMING-DRIVEN PLACEMENT
# The pins are placed, so -skip_io is left out: it would turn off the timing
# and routability aims. The port registers stay where gplace put them.
global_placement -timing_driven -routability_driven -density $env(PLACE_DENSITY)
source $env(FLOW_DIR)/common/port_rows.tcl
release_port_registers

# SPARE CELLS
# Coverage groups over the core, and groups at the update queue, at the
# fold behind the lookup history registers and at the bank mux behind the
# macros. Partition groups add SLVT and strong gates, since a fix on the
# near-critical fold, decode and grant can't be resized later.
source $env(FLOW_DIR)/scan/stitch.tcl
source $env(FLOW_DIR)/common/spares.tcl
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {$value / double($dbu)} }]
insert_spares itp_table $env(REPORTS)/synth_cells.txt [list $core_box] {
  {queue u_queue.* 1 core_clk 2}
  {fold loads:g_hist_slice*lookup_slice_q* 1 core_clk 2}
  {bankmux loads:g_bank*u_macro 1 core_clk 2}
} {INVx2_ASAP7_75t_SL OR2x2_ASAP7_75t_SL OA21x2_ASAP7_75t_SL INVx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R} 25.0 24 core_clk

# REPAIR
# scan_en and the synchronous reset reach every flop. A fanout limit for the
# repair step alone builds their buffer trees, and the SDC stays untouched.
set_max_fanout 24 [current_design]
estimate_parasitics -placement
repair_design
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
