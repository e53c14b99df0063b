source $env(ECO_DIR)/session.tcl
read_db $env(START_DB)
source $env(CONES_TCL)
set block [ord::get_db_block]
set db [ord::get_db]
set changed_nets {}
set created {}

# REFERENCES
# An input of the change names an old cell's output, a port, a constant or
# an output of a new cell.
set tie_count 0
proc output_net {inst pin} {
  global block changed_nets
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} { error "eco: no pin $pin on [$inst getName]" }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $term connect $net
  }
  return $net
}

# An old net that repair buffered is taken at the copy nearest the register
# that the new logic serves, which keeps the buffers in front of that load.
set anchor_point {}
proc nearest_net {first pairs} {
  global block anchor_point
  set candidates {}
  if {[llength $first]} { lappend candidates $first }
  foreach {name pin} $pairs {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: the routed top has no cell $name" }
    lappend candidates [list [output_net $inst $pin] [[$inst findITerm $pin] getBBox]]
  }
  set best ""
  set distance ""
  foreach candidate $candidates {
    lassign $candidate net box
    if {![llength $anchor_point]} { return $net }
    lassign $anchor_point x y
    set d [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$distance eq "" || $d < $distance} {
      set best $net
      set distance $d
    }
  }
  return $best
}

proc anchor_at {name} {
  global block anchor_point
  set anchor_point {}
  if {$name eq ""} return
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst getPlacementStatus] in {NONE UNPLACED}} return
  set box [$inst getBBox]
  set anchor_point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc reference_net {reference} {
  global block db tie_count created
  set kind [lindex $reference 0]
  switch $kind {
    cell - register {
      return [nearest_net {} [lrange $reference 1 end]]
    }
    port {
      set term [$block findBTerm [lindex $reference 1]]
      if {$term eq "NULL" || [$term getNet] eq "NULL"} { error "eco: no net at port [lindex $reference 1]" }
      return [nearest_net [list [$term getNet] [$term getBBox]] [lrange $reference 2 end]]
    }
    new {
      lassign [split [lindex $reference 1] /] name pin
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "eco: new cell $name was not made" }
      return [output_net $inst $pin]
    }
    const {
      set master [expr {[lindex $reference 1] ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
      set name eco1_tie_[incr tie_count]
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      lappend created $name
      set pin [expr {[lindex $reference 1] ? "H" : "L"}]
      return [output_net $inst $pin]
    }
  }
  error "eco: unknown reference $reference"
}

# NEW GATES
foreach cell $eco_cells {
  lassign $cell name master
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} { error "eco: could not make $name of $master" }
  lappend created $name
}

# NEW REGISTERS
# A new register is the scan flop of its synthesized flop's drive and
# flavour. It takes the clock leaf and scan enable of an old register of its
# module on the same clock, and follows it in that register's chain.
proc chain_successor {net} {
  for {set step 0} {$step < 8} {incr step} {
    set next ""
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      if {[[$term getMTerm] getName] eq "SI"} { return $term }
      set master [[[$term getInst] getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} { set next [[[$term getInst] findITerm Y] getNet] }
    }
    if {$next eq "" || $next eq "NULL"} { return "" }
    set net $next
  }
  return ""
}

set sinks {}
set taken {}
set leaf_loads [dict create]
foreach register $eco_registers {
  lassign $register name master siblings pins
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive flavour]} { error "eco: no scan twin for $master" }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  if {$inst eq "NULL"} { error "eco: could not make register $name" }
  lappend created $name
  lappend sinks $name
  # The first register of the list that has a successor in a chain and has
  # not yet taken a new register after it.
  # Of those, the one whose clock leaf has taken the fewest new registers,
  # so that no leaf's delay grows by more than one load.
  set successor ""
  set best ""
  foreach candidate $siblings {
    set inst_old [$block findInst $candidate]
    if {$inst_old eq "NULL" || $candidate in $taken} continue
    set next [chain_successor [[$inst_old findITerm QN] getNet]]
    if {$next eq ""} continue
    set leaf [[[$inst_old findITerm CLK] getNet] getName]
    set load [expr {[dict exists $leaf_loads $leaf] ? [dict get $leaf_loads $leaf] : 0}]
    if {$best eq "" || $load < $best} {
      set best $load
      set sibling $candidate
      set old $inst_old
      set successor $next
    }
  }
  if {$successor eq ""} { error "eco: no register of the module of $name with a scan successor" }
  dict incr leaf_loads [[[$old findITerm CLK] getNet] getName]
  lappend taken $sibling
  lassign [$old getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach pin {CLK SE} {
    set net [[$old findITerm $pin] getNet]
    [$inst findITerm $pin] connect $net
    lappend changed_nets [$net getName]
  }
  set chain_net [$successor getNet]
  [$inst findITerm SI] connect $chain_net
  $successor disconnect
  $successor connect [output_net $inst QN]
  lappend changed_nets [$chain_net getName] [[output_net $inst QN] getName]
  puts "eco: register $name after $sibling in its chain, before [[$successor getInst] getName]"
}

# CONNECTIONS
# Every new cell and register exists before any is connected, since new
# gates read new registers and the other way round.
foreach cell $eco_cells {
  lassign $cell name master pins anchor
  set inst [$block findInst $name]
  anchor_at $anchor
  foreach pin $pins {
    set net [reference_net [lrange $pin 1 end]]
    [$inst findITerm [lindex $pin 0]] connect $net
    lappend changed_nets [$net getName]
  }
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} { lappend changed_nets [[output_net $inst [[$term getMTerm] getName]] getName] }
  }
}
foreach register $eco_registers {
  lassign $register name master siblings pins
  set inst [$block findInst $name]
  anchor_at $name
  foreach pin $pins {
    if {[lindex $pin 0] eq "CLK"} continue
    set net [reference_net [lrange $pin 1 end]]
    [$inst findITerm [lindex $pin 0]] connect $net
    lappend changed_nets [$net getName]
  }
}

# CHANGED INPUTS OF OLD REGISTERS
set cut_nets {}
foreach change $eco_changes {
  lassign $change kind name pin reference
  if {$kind ne "pin"} { error "eco: a changed output port ($name) is not handled" }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco: no register $name in the routed top" }
  set term [$inst findITerm $pin]
  set old_net [$term getNet]
  anchor_at $name
  set net [reference_net $reference]
  $term disconnect
  $term connect $net
  lappend cut_nets [$old_net getName]
  lappend changed_nets [$old_net getName] [$net getName]
}

# DEAD CELLS
# Cells of the old cones that nothing reads any more go, back to the
# registers and ports.
proc unread {net} {
  if {[llength [$net getBTerms]]} { return 0 }
  foreach term [$net getITerms] { if {[$term isInputSignal]} { return 0 } }
  return 1
}
set removed {}
set work $cut_nets
while {[llength $work]} {
  set net [$block findNet [lindex $work 0]]
  set work [lrange $work 1 end]
  if {$net eq "NULL" || ![unread $net]} continue
  set driver ""
  foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver [$term getInst] } }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  set master [$driver getMaster]
  if {[$master isSequential] || [$master isBlock] || [$driver isDoNotTouch]} continue
  set dead 1
  foreach term [$driver getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL" && ![unread [$term getNet]]} { set dead 0 }
  }
  if {!$dead} continue
  set inputs {}
  foreach term [$driver getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} { lappend inputs [$term getNet] }
  }
  set outputs {}
  foreach term [$driver getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend outputs [$term getNet] }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  foreach output $outputs { odb::dbNet_destroy $output }
  foreach input $inputs {
    if {[$input getSigType] in {POWER GROUND}} continue
    lappend changed_nets [$input getName]
    lappend work [$input getName]
  }
}
set changed_nets [lsearch -all -inline -not -regexp [lsort -unique $changed_nets] {^$}]
set live {}
foreach name $changed_nets { if {[$block findNet $name] ne "NULL"} { lappend live $name } }

write_names new_cells.txt $created
write_names new_sinks.txt $sinks
write_names removed_cells.txt $removed
write_names changed_nets.txt $live
puts "eco: [llength $created] new cells ([llength $sinks] registers), [llength $removed] dead cells removed,\
  [llength $eco_changes] register inputs rewired, [llength $live] nets to route"
write_db $env(RESULTS)/1_import.odb
