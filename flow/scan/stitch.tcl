# SCAN STITCH BY LOCATION

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  return $flops
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_centre {port_name} {
  set box [[[ord::get_db_block] findBTerm $port_name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nearest neighbour from the scan input onwards. A flop whose name matches
# one of avoid_last (a synchronizer's first stage) is never left at the end,
# because its output is not stable enough to be the chain's last capture.
proc scan_order {flops start avoid_last} {
  set points {}
  foreach inst $flops { lappend points [list $inst {*}[inst_centre $inst]] }
  set order {}
  lassign $start x y
  while {[llength $points] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach point $points {
      set distance [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set point [lindex $points $best]
    set points [lreplace $points $best $best]
    lappend order [lindex $point 0]
    lassign [lrange $point 1 2] x y
  }
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    set name [[lindex $order $index] getName]
    set avoided 0
    foreach pattern $avoid_last {
      if {[string match $pattern $name]} { set avoided 1 }
    }
    if {!$avoided} break
  }
  if {$index < 0} { error "scan stitch: every flop of a chain is a synchronizer's first stage" }
  set last [lindex $order $index]
  return [concat [lreplace $order $index $index] [list $last]]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_[string tolower $pin]"]
    odb::dbITerm_connect $iterm $net
  }
  return $net
}

# Joins a start net, the flops and a scan output port. The port is taken off
# whatever the netlist tied it to, and a tie cell left without loads goes.
proc scan_connect_net {net out_port order} {
  set block [ord::get_db_block]
  set out_term [$block findBTerm $out_port]
  if {$out_term eq "NULL"} { error "scan stitch: no port $out_port" }
  set first_net [$net getName]
  # A net named after the scan output port keeps only the part up to the
  # first flop, so it takes another name to leave the port's name free.
  if {$first_net eq $out_port} { $net rename "${out_port}_segment" }
  foreach inst $order {
    odb::dbITerm_connect [$inst findITerm SI] $net
    set net [output_net $inst QN]
  }

  set old_net [$out_term getNet]
  if {$old_net ne "NULL"} {
    $out_term disconnect
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
      foreach iterm [$old_net getITerms] {
        set driver [$iterm getInst]
        if {[string match TIE* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
      }
      odb::dbNet_destroy $old_net
    }
  }
  $out_term connect $net
  puts "scan stitch: $first_net to $out_port through [llength $order] flops"
}

proc scan_connect {in_port out_port order} {
  set block [ord::get_db_block]
  set in_term [$block findBTerm $in_port]
  if {$in_term eq "NULL"} { error "scan stitch: no port $in_port" }
  set net [$in_term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $in_port]
    $in_term connect $net
  }
  scan_connect_net $net $out_port $order
}
