source $env(ECO_DIR)/session.tcl

# The lists that this stage writes are its results, never its inputs: a
# list left by an earlier build changed which wires the router held.
foreach file {new_repair_cells.txt repair_nets.txt removed_fill_repair.txt} {
  file delete $env(RESULTS)/$file
}
time_design $env(RESULTS)/3_route.odb
source $env(CONES_TCL)
source $env(TOOLS_DIR)/top_timing.tcl
set block [ord::get_db_block]

# ENDPOINTS OF THE CHANGE
# Only paths that end at a pin whose cone changed, or that pass through a
# new cell, are judged and repaired here. The rest of the top is release
# 1.3's and keeps its sign-off.
proc change_endpoints {} {
  global eco_changes
  set names [read_names new_cells.txt]
  set pins {}
  foreach name $names {
    foreach pin [get_pins -quiet $name/*] {
      if {[get_property $pin direction] eq "output"} {
        lappend pins {*}[get_fanout -from $pin -endpoints_only]
      } elseif {[get_property [get_cells $name] is_sequential] && ![get_property $pin is_clock]} {
        lappend pins $pin
      }
    }
  }
  # Every data pin of a register whose cone changed, its scan input too,
  # since the wires around it were routed again.
  foreach change $eco_changes {
    lassign $change kind name pin
    foreach data [get_pins -of_objects [get_cells [string map {\\ {}} $name]] -filter "direction == input"] {
      if {![get_property $data is_clock]} { lappend pins $data }
    }
  }
  # Registers on a clock leaf that took new registers are clocked a little
  # later, which the change may have broken too.
  foreach name [read_names new_sinks.txt] {
    set leaf [get_nets -of_objects [get_pins $name/CLK]]
    foreach clock_pin [get_pins -of_objects $leaf -filter "direction == input"] {
      set cell [get_cells -of_objects $clock_pin]
      if {![get_property $cell is_sequential]} continue
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {![get_property $pin is_clock]} { lappend pins $pin }
      }
    }
  }
  set unique {}
  foreach pin $pins {
    if {[get_property $pin is_port]} continue
    dict set unique [get_full_name $pin] 1
  }
  return [get_pins [dict keys $unique]]
}

# LOADS OVER A LIMIT
# Only nets of the change are mended. A new driver grows a size at a time;
# an old driver that the change loaded gets a buffer for the new loads.
proc change_nets {} {
  set nets [nets_of [read_names new_cells.txt]]
  lappend nets {*}[read_names changed_nets.txt]
  # Clock leaves are chosen by the import and never buffered here.
  set data {}
  foreach name [lsort -unique $nets] {
    set net [get_nets -quiet $name]
    if {![llength $net]} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "is_clock == true"]]} continue
    lappend data $name
  }
  return $data
}

proc change_limit_nets {report} {
  set block [ord::get_db_block]
  set change [change_nets]
  set found {}
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $report] {
    set object [get_pins -quiet $pin]
    if {![llength $object]} continue
    set net [get_full_name [get_nets -of_objects $object]]
    if {$net in $change} { lappend found $net }
  }
  # Sign-off's slew reads a few percent above the flow's, so a load of the
  # change within 10% of the 320 ps limit counts as over it too.
  foreach name $change {
    set net [get_nets -quiet $name]
    if {![llength $net]} continue
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[get_property $pin slew_max] > 288} {
        lappend found $name
        break
      }
    }
  }
  return [lsort -unique $found]
}

proc larger_master {master} {
  if {![regexp {^(.*?)(x[0-9p]+f?|xp[0-9]+)_ASAP7_75t_(R|L|SL)$} $master -> base drive flavour]} { return "" }
  set sizes {}
  foreach candidate [[ord::get_db] getLibs] {
    foreach cell [$candidate getMasters] {
      set name [$cell getName]
      if {[regexp "^${base}(x\[0-9p\]+f?|xp\[0-9\]+)_ASAP7_75t_${flavour}\$" $name]} { lappend sizes [list [$cell getWidth] $name] }
    }
  }
  set width [[[ord::get_db] findMaster $master] getWidth]
  foreach size [lsort -integer -index 0 $sizes] {
    if {[lindex $size 0] > $width} { return [lindex $size 1] }
  }
  return ""
}

proc repair_limit {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  set driver ""
  foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver [$term getInst] } }
  if {$driver ne "" && [string match eco1_* [$driver getName]]} {
    set larger [larger_master [[$driver getMaster] getName]]
    if {$larger ne ""} {
      $driver swapMaster [[ord::get_db] findMaster $larger]
      puts "eco: [$driver getName] resized to $larger for the loads of $name"
      return [list [$driver getName]]
    }
  }
  set loads {}
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {![string match eco1_* [$inst getName]] && [$inst getName] ni [read_names new_sinks.txt]} continue
    lappend loads [get_pins [$inst getName]/[[$term getMTerm] getName]]
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $loads]} { error "eco: $name breaks a limit and has no new load" }
  # The buffer stands at the driver's pin, so that it drives the long wire.
  set dbu [$block getDbUnitsPerMicron]
  set box ""
  foreach term [$net getITerms] { if {[$term isOutputSignal]} { set box [$term getBBox] } }
  if {$box eq ""} { error "eco: $name has no driver" }
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set buffer [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -load_pins $loads -location $location \
    -buffer_name eco1_load_buffer -net_name eco1_load_net]
  puts "eco: buffer [get_full_name $buffer] for [llength $loads] new loads of $name"
  return [list [get_full_name $buffer]]
}

proc repair_change_setup {} {
  set block [ord::get_db_block]
  set new [dict create]
  foreach name [concat [read_names new_cells.txt] $::added] { dict set new $name 1 }
  set held {}
  set locked {}
  set masters [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $new $name]} {
      dict set masters $name [[$inst getMaster] getName]
      continue
    }
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # Old nets are held too, or the repair buffers paths of the start that
  # sit under its margin in this session.
  set new_nets [dict create]
  foreach name [dict keys $new] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { dict set new_nets [[$term getNet] getName] 1 }
    }
  }
  set held_nets {}
  foreach net [$block getNets] {
    if {[dict exists $new_nets [$net getName]] || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
  }
  set existing [dict create]
  foreach inst [$block getInsts] { dict set existing [$inst getName] 1 }
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves -skip_placing_again -skip_gate_cloning
  foreach inst $held { $inst setDoNotTouch 0 }
  foreach net $held_nets { $net setDoNotTouch 0 }
  foreach inst $locked { $inst setPlacementStatus PLACED }
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $existing $name]} {
      lappend changed $name
    } elseif {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $name
    }
  }
  puts "eco: setup repair changed [llength $changed] new cells"
  return $changed
}

proc extract_change {pass} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::env(RESULTS)/repair_$pass.spef
  read_spef $::env(RESULTS)/repair_$pass.spef
  read_constraints
}

proc worst {pins kind corner} {
  set worst ""
  set name ""
  foreach pin $pins {
    set slack [get_property $pin [expr {$kind eq "setup" ? "slack_max" : "slack_min"}]]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set name [get_full_name $pin]
    }
  }
  return [list $worst $name]
}

# REPAIR
# Hold cells go at the end of a short path, a delay cell at a time, and
# loads over a limit are repaired on their own nets. Each pass is placed,
# routed and extracted again.
set added {}
set changed_nets {}
set removed_fill {}
for {set pass 1} {$pass <= 3} {incr pass} {
  extract_change $pass
  set endpoints [change_endpoints]
  lassign [worst $endpoints setup SS] setup setup_pin
  lassign [worst $endpoints hold FF] hold hold_pin
  puts [format "eco: pass %d, %d endpoints of the change, worst setup %s ps at %s, worst hold %s ps at %s" \
    $pass [llength $endpoints] $setup $setup_pin $hold $hold_pin]
  if {$hold ne "" && $hold < $env(HOLD_MARGIN)} {
    report_checks -path_delay min -to [get_pins $hold_pin] -format full_clock_expanded -fields {cap slew}
  }
  set cells {}
  foreach pin $endpoints {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack eq "INF" || $slack >= $env(HOLD_MARGIN)} continue
    set cell [insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $pin -buffer_name eco1_hold -net_name eco1_hold_net]
    lappend cells [get_full_name $cell]
  }
  with_output_to_variable violators { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  set limits [change_limit_nets $violators]
  if {[llength $limits]} { puts "eco: nets of the change over a limit: [join $limits { }]" }
  foreach net $limits {
    lappend cells {*}[repair_limit $net]
  }
  # Setup is repaired on the new cells alone: every start cell is held, so
  # that the repair sizes and buffers only the change.
  if {$setup ne "" && $setup < $env(ECO_SETUP_MARGIN)} {
    lappend cells {*}[repair_change_setup]
  }
  if {![llength $cells]} break
  lappend added {*}$cells
  set nets [nets_of $cells]
  lappend removed_fill {*}[clear_fill_around $cells 1.0]
  legalize_only $cells
  route_nets $nets $env(REPORTS)/repair_drc_$pass.rpt
  lappend changed_nets {*}$nets
  puts "eco: pass $pass added [llength $cells] cells"
}
if {[llength $cells]} { error "eco: the change still needs repair after three passes" }

set endpoints [change_endpoints]
report_checks -path_delay max -to $endpoints -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded \
  > $env(REPORTS)/repair_setup.txt
report_checks -path_delay min -to $endpoints -group_path_count 5 > $env(REPORTS)/repair_hold.txt
write_names new_repair_cells.txt $added
write_names repair_nets.txt $changed_nets
write_names removed_fill_repair.txt $removed_fill
puts "eco: [llength $added] repair cells in all"
write_db $env(RESULTS)/4_repair.odb
