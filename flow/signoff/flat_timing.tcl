# FLAT TIMING OF THE TOP WITH EVERY PARTITION COPY
source [file join [file dirname [info script]] flat_design.tcl]

# REPORTS
set prefix $env(FLAT_REPORTS)/$env(SDC_MODE)_$env(CORNER)
report_parasitic_annotation -report_unannotated > ${prefix}_annotation.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > ${prefix}_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > ${prefix}_hold.txt
puts "FLAT_SETUP_WORST"
report_worst_slack -max -digits 1
puts "FLAT_SETUP_TNS"
report_tns -max -digits 1
puts "FLAT_HOLD_WORST"
report_worst_slack -min -digits 1
puts "FLAT_HOLD_TNS"
report_tns -min -digits 1

# HOLD INTO THE PARTITIONS
# The worst hold paths through the copies' input pins, where the top meets
# the partitions' minimum input delays.
set into {}
foreach instance $env(FLAT_PARTITIONS) {
  foreach pin [get_pins $instance/*] {
    if {[get_property $pin direction] eq "input"} { lappend into $pin }
  }
}
puts "FLAT_HOLD_INTO [llength $into] pins"
report_checks -path_delay min -through $into -format full_clock_expanded > ${prefix}_hold_into.txt
