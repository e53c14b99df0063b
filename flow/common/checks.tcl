# FLOW CHECKS
# Each line of checks.txt reads "NAME pass|fail DETAIL". The CI script fails
# on any fail and on a missing line.
set check_lines {}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Timing set-up
check_setup -verbose > $env(REPORTS)/check_setup.txt
set setup_text [string trim [read [set channel [open $env(REPORTS)/check_setup.txt]]]][close $channel]
set unconstrained [regexp -all -line {^\s*\S} $setup_text]
lappend check_lines "check_setup [expr {$setup_text eq "" ? "pass" : "fail"}] $unconstrained lines in check_setup.txt"

# Macros
set core [$block getCoreArea]
set macro_faults {}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} { lappend macro_faults "$name unplaced" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_faults "$name outside the core"
  }
  if {[$box xMin] % [[ord::get_db_tech] getManufacturingGrid] != 0} { lappend macro_faults "$name off grid" }
  foreach other $macro_boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      lappend macro_faults "$name overlaps $other_name"
    }
  }
  lappend macro_boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lappend check_lines "macros [expr {[llength $macro_faults] ? "fail" : "pass"}] [llength $macro_boxes] macros [join $macro_faults {, }]"

# Supplies
set supply_faults 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} { incr supply_faults }
  }
}
lappend check_lines "supply_pins [expr {$supply_faults ? "fail" : "pass"}] $supply_faults supply pins off their net"
# Cells lie on rows only after detailed placement, so before that the grid
# is checked for its own shapes, macros and taps.
set grid_options [expr {[info exists check_floorplanning] && $check_floorplanning ? "-floorplanning" : ""}]
foreach net_name {VDD VSS} {
  set result [catch {check_power_grid -net $net_name {*}$grid_options} message]
  lappend check_lines "grid_$net_name [expr {$result ? "fail $message" : "pass all shapes connected"}]"
}

set channel [open $env(REPORTS)/checks.txt w]
puts $channel [join $check_lines "\n"]
close $channel
puts [join $check_lines "\n"]
