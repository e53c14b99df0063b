source $env(FLOW_DIR)/common/libraries.tcl
read_db $env(RESULTS)/1_floorplan.odb
source $env(FLOW_DIR)/common/timing.tcl

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails feed the hub, band and channel rows. M5 and M6 straps carry them up
# to M7, whose straps also drop onto the partitions' M6 pins. M8 and M9 form
# the mesh, with the supply pins on M9. The M5 straps start half a pitch in,
# because the vias from the rails beside the die's west edge broke the
# end-of-line rules of the M4 pins there. Straps of 1.6 um on M8 and M9 need
# 1.0 um between them over a run of 1.8 um or more.
#
# The mesh carries the partitions' 20 mW each as well as the top's own
# power. At a 21.6 um pitch it dropped 4.8% at the partitions' pins, and at
# 10.8 um it still took half of the 2.0% that remained. M8 and M9 now
# repeat every 5.4 um, which leaves 1.2 um between pairs. The top routes no
# signal above M7, so those layers serve the supplies alone.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 5.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 1.2
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 and V8 arrays break the kit's cut spacing, so both
# connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITION GRID
# The M7 straps cross each partition's M6 supply pins and connect to them.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells itp_table \
  -orient {R0 MX MY R180} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
write_db $env(RESULTS)/2_pdn.odb
