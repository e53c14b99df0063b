source $env(ECO_DIR)/session.tcl
read_db $env(RESULTS)/1_import.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set names [read_names new_cells.txt]
set sinks [read_names new_sinks.txt]

# FIRST PLACES
# A new register starts on the register whose leaf it shares, where the
# import put it, and a new gate near the middle of the cells and ports it
# connects, in a few rounds so that gates between new cells settle too.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set placed [dict create]
foreach name $sinks {
  dict set placed $name [centre [$block findInst $name]]
}
source $env(CONES_TCL)
set anchors [dict create]
foreach cell $eco_cells {
  lassign $cell name master pins anchor
  set inst [$block findInst $anchor]
  if {$anchor ne "" && $inst ne "NULL"} { dict set anchors $name [centre $inst] }
}
for {set round 0} {$round < 6} {incr round} {
  foreach name $names {
    if {$name in $sinks} continue
    set inst [$block findInst $name]
    set xs {}
    set ys {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst} continue
        if {[dict exists $placed [$cell getName]]} {
          lassign [dict get $placed [$cell getName]] x y
        } elseif {[$cell getPlacementStatus] ni {NONE UNPLACED}} {
          lassign [centre $cell] x y
        } else continue
        lappend xs $x
        lappend ys $y
      }
      foreach port [$net getBTerms] {
        set box [$port getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {![llength $xs]} continue
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    # A gate goes half way from the middle of its connections to the
    # register that it serves.
    if {[dict exists $anchors $name]} {
      lassign [dict get $anchors $name] ax ay
      set x [expr {($x + $ax) / 2}]
      set y [expr {($y + $ay) / 2}]
    }
    dict set placed $name [list $x $y]
  }
}
foreach name $names {
  set inst [$block findInst $name]
  if {![dict exists $placed $name]} { error "eco: no place found for $name" }
  lassign [dict get $placed $name] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
  $inst setPlacementStatus PLACED
}

# LEGALIZING
set removed_fill [clear_fill_around $names 1.0]
legalize_only $names
set moved 0
foreach name $names {
  set inst [$block findInst $name]
  lassign [dict get $placed $name] x0 y0
  lassign [centre $inst] x1 y1
  set moved [expr {max($moved, abs($x1 - $x0) + abs($y1 - $y0))}]
}
puts [format "eco: %d new cells legalized, furthest %.2f um from its first place, %d fill cells cleared" \
  [llength $names] [expr {double($moved) / $dbu}] [llength $removed_fill]]
check_placement -verbose
write_names removed_fill.txt $removed_fill
write_db $env(RESULTS)/2_place.odb
