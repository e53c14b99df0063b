source $env(FLOW_DIR)/nikau_itp/session.tcl

# NAMES OF THE CHANGE
# Each stage records what it touched in the ECO's folder, one name a line.
proc read_names {file} {
  set path $::env(RESULTS)/$file
  if {![file exists $path]} { return {} }
  set channel [open $path]
  set names [split [string trim [read $channel]] "\n"]
  close $channel
  return [lsearch -all -inline -not -exact $names ""]
}

proc write_names {file names} {
  set channel [open $::env(RESULTS)/$file w]
  foreach name [lsort -unique $names] { puts $channel $name }
  close $channel
}

# TIMING ON THE DATABASE
proc time_design {db} {
  read_db $db
  set ::clock_tree_built 1
  uplevel #0 [list source $::env(FLOW_DIR)/common/timing.tcl]
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}

# PLACING NEW CELLS
# New cells are legalized with every other cell held. The fill around each
# one is taken out first, since a filled row has no free site.
proc clear_fill_around {names margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {int($margin * $dbu)}]
  set boxes {}
  foreach name $names {
    set box [[$block findInst $name] getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  set removed {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match FILLER* $master] && ![string match DECAP* $master]} continue
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        break
      }
    }
  }
  return $removed
}

proc legalize_only {names} {
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $names} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
}

proc moved_cells {names} {
  set block [ord::get_db_block]
  set moved {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { lappend moved $inst }
  }
  return $moved
}

# ROUTING CHANGED NETS
# Every net whose pins changed loses its wire and is routed again.
# The global router, short of room by its derate, would reroute the nets
# around the change too, and the detailed router would follow their new
# guides. The routed top has free tracks wherever the change goes, so the
# derate is lifted and overflow is accepted.
proc route_nets {names report} {
  set block [ord::get_db_block]
  set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) 0
  global_route -start_incremental -allow_congestion
  set routed 0
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr routed
  }
  global_route -end_incremental
  set held [hold_other_nets $names]
  lassign [split $::env(ROUTING_LAYERS) -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $report -verbose 1
  release_held_nets $held
  return $routed
}

# HELD WIRES
# The detailed router moves the wires of neighbours to make way, and would
# change over a thousand nets of the start around a few hundred new ones.
# While it runs, every other routed signal net is made special, with its
# shapes as special wires, which the router keeps as they stand; the wire
# itself is set aside and given back afterwards.
proc hold_other_nets {names} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # Nets that the import changed stay free as well.
  set routed [dict create]
  foreach name [concat $names [read_names changed_nets.txt]] { dict set routed $name 1 }

  # Signal wires on M1 and M2 within a quarter micrometre of a new cell stay
  # free, so that its pins keep a way in; holding every wire left 29 pins of
  # new cells without access.
  set step [expr {$dbu / 2}]
  set reach [expr {$dbu / 4}]
  set near [dict create]
  foreach name [read_names new_cells.txt] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set box [$inst getBBox]
    for {set x [expr {([$box xMin] - $reach) / $step}]} {$x <= ([$box xMax] + $reach) / $step} {incr x} {
      for {set y [expr {([$box yMin] - $reach) / $step}]} {$y <= ([$box yMax] + $reach) / $step} {incr y} {
        dict set near $x,$y 1
      }
    }
  }

  set held {}
  set free 0
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [dict exists $routed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set boxes {}
    set close 0
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lappend boxes [list via $via {*}[$shape getViaXY]]
        set layer [[$via getBottomLayer] getName]
      } else {
        lappend boxes [list box [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        set layer [[$shape getTechLayer] getName]
      }
      if {$close || $layer ni {M1 M2}} continue
      for {set x [expr {[$shape xMin] / $step}]} {$x <= [$shape xMax] / $step && !$close} {incr x} {
        for {set y [expr {[$shape yMin] / $step}]} {$y <= [$shape yMax] / $step} {incr y} {
          if {[dict exists $near $x,$y]} {
            set close 1
            break
          }
        }
      }
    }
    # Clock nets are held wherever they run: routed again, they leave their
    # layers and rule.
    if {$close && [$net getSigType] ne "CLOCK"} {
      incr free
      continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    foreach item $boxes {
      if {[lindex $item 0] eq "via"} {
        lassign $item kind via x y
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        lassign $item kind layer x0 y0 x1 y1
        odb::dbSBox_create $special $layer $x0 $y0 $x1 $y1 NONE
      }
    }
    $wire detach
    $net setSpecial
    lappend held [list $net $wire $special]
  }
  puts "eco: [llength $held] nets held while the changed nets are routed, $free near new cells left free"
  return $held
}

proc release_held_nets {held} {
  foreach item $held {
    lassign $item net wire special
    odb::dbSWire_destroy $special
    $net clearSpecial
    if {[$net getWire] ne "NULL"} { error "eco: the router wired held net [$net getName]" }
    $wire attach $net
  }
}

proc nets_of {names} {
  set block [ord::get_db_block]
  set nets {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets [$net getName] }
    }
  }
  return $nets
}
