# PORT REGISTERS
# Every input is captured by a register next to its pin and every output
# leaves a register, so those registers are moved next to their pins after
# global placement, with an inverter or buffer between them. Legalization
# then spreads them along the edge.
proc port_register {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master] || [string match DFF* $master]} { return $inst }
  return ""
}

proc place_port_registers {depth} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set registers {}
    set steps {}
    foreach iterm [$net getITerms] {
      if {[$bterm getIoType] eq "INPUT" && ![$iterm isInputSignal]} continue
      if {[$bterm getIoType] eq "OUTPUT" && ![$iterm isOutputSignal]} continue
      set register [port_register $iterm]
      if {$register ne ""} {
        lappend registers $register
        continue
      }
      # One inverter or buffer may stand between the port and its register.
      set inst [$iterm getInst]
      if {![[$inst getMaster] isCoreAutoPlaceable] || [llength [$inst getITerms]] > 4} continue
      foreach other [$inst getITerms] {
        if {$other eq $iterm || [$other getNet] eq "NULL" || [[$other getNet] getSigType] ne "SIGNAL"} continue
        foreach far [[$other getNet] getITerms] {
          if {$far eq $other} continue
          set register [port_register $far]
          if {$register ne ""} {
            lappend registers $register
            lappend steps $inst
          }
        }
      }
    }
    if {[llength $registers] == 0 || [llength $registers] > 2} continue

    set pin [$bterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set inward [expr {round($depth * $dbu)}]
    if {$y >= [$die yMax] - $inward} { set y [expr {[$die yMax] - $inward}] }
    if {$y <= [$die yMin] + $inward} { set y [expr {[$die yMin] + $inward}] }
    if {$x <= [$die xMin] + $inward} { set x [expr {[$die xMin] + $inward}] }
    if {$x >= [$die xMax] - $inward} { set x [expr {[$die xMax] - $inward}] }
    foreach inst [concat $registers $steps] {
      if {[$inst isFixed]} continue
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
  puts "port registers: $moved cells moved next to their pins"
}
