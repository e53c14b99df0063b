# FINISHED LEVEL AT SS
source $env(FLOW_DIR)/common/libraries.tcl
read_db $env(RESULTS)/eco/final.odb
set ::clock_tree_built 1
read_spef $env(RESULTS)/eco/final.spef
source $env(FLOW_DIR)/common/timing.tcl

set out [open $env(EDGE_SLACK_RAW) w]
puts $out "LEVEL $env(DESIGN) $env(SDC_MODE)"

# ENDPOINTS
# The timer also lists top-level inputs and some cell outputs (the full
# adders' CON) as endpoints. Neither is a check, so only cell inputs and
# top-level outputs are kept.
foreach pin [sta::endpoints] {
  set direction [get_property $pin direction]
  if {[$pin is_top_level_port] ? $direction eq "input" : $direction eq "output"} continue
  puts $out "ENDPOINT [get_full_name $pin] [get_property $pin slack_max]"
}

# SPARE GROUPS
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set prefix spare_$env(DESIGN)_
proc centre {inst micron} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
}

set groups {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match ${prefix}* $name] || [regexp {_tie_[^_]+$} $name]} continue
  if {![regexp "^[string map {. \\.} $prefix](.+)_\[0-9\]+\$" $name -> group]} {
    puts $out "SPARE_NAME $name"
    continue
  }
  lassign [centre $inst $micron] x y
  dict lappend groups $group [list $x $y]
}
set centres {}
dict for {group points} $groups {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  lappend centres $group placed [llength $points] [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# Centres given by hand stand in for groups on a layout without spares.
if {[info exists env(SPARE_CENTRES)]} {
  if {[llength $env(SPARE_CENTRES)] % 3} { error "SPARE_CENTRES needs a name, x and y for every centre" }
  foreach {group x y} $env(SPARE_CENTRES) {
    lappend centres $group given 0 $x $y
  }
}

set radius $env(SPARE_RADIUS)
set cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match ${prefix}* $name]} continue
  if {[[$inst getMaster] isFiller] || [[$inst getMaster] getType] eq "CORE_WELLTAP"} continue
  lappend cells $inst {*}[centre $inst $micron]
}

foreach {group source count x y} $centres {
  set near {}
  foreach {inst cell_x cell_y} $cells {
    if {hypot($cell_x - $x, $cell_y - $y) <= $radius} { lappend near [sta::db_inst_to_sta $inst] }
  }
  set pins [get_pins -quiet -of_objects $near]
  puts $out "SPARE_GROUP $group $source $count [format %.2f $x] [format %.2f $y] [llength $near] [llength $pins]"
  if {[llength $pins]} {
    with_output_to_variable text { report_checks -path_delay max -through $pins -format end -group_path_count 1 }
    foreach line [split $text "\n"] { puts $out "REPORT $line" }
  }
  puts $out "SPARE_END $group"
}
puts $out "END"
close $out
