# PORT REGISTERS IN THE PIN ROWS
# Each port's register (and an output's inverter) is put into the rows under
# its pin before global placement and held there, so that the placer spreads
# the logic behind it instead of pulling the registers along the edge. Cells
# take the free site nearest their pin in the given number of rows, with a
# gap on either side for the cells that join them.
proc port_register_cells {skip_ports} {
  set block [ord::get_db_block]
  set cells {}
  foreach term [$block getBTerms] {
    if {[$term getSigType] ne "SIGNAL" || [$term getName] in $skip_ports} continue
    set net [$term getNet]
    if {$net eq "NULL"} continue
    set box [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential]} {
        lappend cells [list $inst $x]
      } elseif {[$iterm isOutputSignal] && [$master isCoreAutoPlaceable]} {
        lappend cells [list $inst $x]
        foreach input [$inst getITerms] {
          if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
          foreach source [[$input getNet] getITerms] {
            if {[$source isOutputSignal] && [[[$source getInst] getMaster] isSequential]} {
              lappend cells [list [$source getInst] $x]
            }
          }
        }
      }
    }
  }
  set seen [dict create]
  set unique {}
  foreach pair $cells {
    set name [[lindex $pair 0] getName]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    lappend unique $pair
  }
  return [lsort -integer -index 1 $unique]
}

# Nearest free starts to the left and right of the wanted one in a row.
proc free_starts {taken want width origin limit site} {
  set snap [expr {$origin + round(($want - $origin) / double($site)) * $site}]
  set snap [expr {max($origin, min($snap, $limit - $width))}]
  set starts {}
  foreach direction {-1 1} {
    set start $snap
    while {$start >= $origin && $start + $width <= $limit} {
      set clash {}
      foreach interval $taken {
        if {$start < [lindex $interval 1] && [lindex $interval 0] < $start + $width} { set clash $interval; break }
      }
      if {$clash eq ""} { lappend starts $start; break }
      if {$direction < 0} {
        set start [expr {$origin + int(floor(([lindex $clash 0] - $width - $origin) / double($site))) * $site}]
      } else {
        set start [expr {$origin + int(ceil(([lindex $clash 1] - $origin) / double($site))) * $site}]
      }
    }
  }
  return $starts
}

proc place_port_registers_in_rows {skip_ports row_count gap} {
  set block [ord::get_db_block]
  set gap [expr {round($gap * [$block getDbUnitsPerMicron])}]
  set rows [lrange [lsort -integer -decreasing -index 1 [lmap row [$block getRows] {
    list $row [[$row getBBox] yMin]
  }]] 0 [expr {$row_count - 1}]]
  set top [lindex $rows 0 1]
  foreach entry $rows { set taken([lindex $entry 1]) {} }
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} continue
    set box [$inst getBBox]
    foreach entry $rows {
      set y [lindex $entry 1]
      if {[$box yMin] <= $y && [$box yMax] > $y} { lappend taken($y) [list [$box xMin] [$box xMax]] }
    }
  }
  set first_row [lindex $rows 0 0]
  set site [[$first_row getSite] getWidth]
  set origin [lindex [$first_row getOrigin] 0]
  set limit [[$first_row getBBox] xMax]

  set placed 0
  set distance 0.0
  foreach pair [port_register_cells $skip_ports] {
    lassign $pair inst x
    set width [[$inst getMaster] getWidth]
    set want [expr {round($x - $width / 2.0)}]
    set best {}
    foreach entry $rows {
      lassign $entry row y
      foreach start [free_starts $taken($y) $want $width $origin $limit $site] {
        set cost [expr {abs($start - $want) + $top - $y}]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $row $y $start] }
      }
    }
    if {$best eq ""} { error "port registers: no room for [$inst getName]" }
    lassign $best cost row y start
    $inst setOrient [$row getOrient]
    $inst setLocation $start $y
    $inst setPlacementStatus FIRM
    lappend taken($y) [list [expr {$start - $gap}] [expr {$start + $width + $gap}]]
    set distance [expr {$distance + $cost}]
    incr placed
  }
  puts [format "port registers: %d cells in the %d rows under the pins, %.2f um from them on average" \
    $placed $row_count [expr {$placed ? $distance / $placed / [$block getDbUnitsPerMicron] : 0}]]
}

# The placers treat FIRM cells as fixed, so legalization needs them free.
proc release_port_registers {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
  }
}
