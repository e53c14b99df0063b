source $env(FLOW_DIR)/nikau_itp/session.tcl
read_db $env(RESULTS)/final.odb
set ::clock_tree_built 1
source $env(FLOW_DIR)/common/timing.tcl
set_false_path -setup -from [get_ports {scan_en test_mode}]
read_spef $env(RESULTS)/final.spef
read_constraints
source $env(TOOLS_DIR)/top_timing.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
remove_fillers
global_route -start_incremental
set changed {}
set new_cells {}

# PORT BUFFERS
# Sign-off wants a buffer at every input that meets logic. Each such input
# gets one a micrometre inside its pin, and repair keeps off its port net.
set die [$block getDieArea]
foreach term [$block getBTerms] {
  if {[$term getIoType] ne "INPUT" || [$term getSigType] ne "SIGNAL"} continue
  if {[$term getName] in {core_clk apb_clk scan_en}} continue
  set net [$term getNet]
  if {$net eq "NULL"} continue
  set loads {}
  set logic 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend loads $iterm
    if {![[[$iterm getInst] getMaster] isSequential]} { set logic 1 }
  }
  if {!$logic} continue
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  set box [$term getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$x < 1.0} { set x 1.0 }
  if {$y < 1.0} { set y 1.0 }
  set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx12f_ASAP7_75t_R -location [list $x $y] \
    -buffer_name port_buffer -net_name port_net]
  lappend changed [$net getName] [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]]
  lappend new_cells [get_full_name $buffer]
  puts "eco: buffer at input [$term getName]"
}

# PORT REGISTERS BEHIND THE MEAN
# Sign-off holds the registers on port paths to 62.5 ps of the mean clock
# arrival at SS. Nine retire registers came 80 ps behind, on a leaf fed
# through a BUFx2 and a BUFx4f over 85 um of wire. The leaf of a late port
# register takes its input from the buffer above those
# two, when that buffer is nearer the mean by at least 40 ps and lies
# within 100 um.
set mean [mean_clock_arrival core_clk SS]
set free_inputs [get_ports {core_clk apb_clk core_rst_n apb_rst_n scan_en test_mode}]
set port_cells {}
foreach pin [concat [get_fanout -from [delete_from_list [all_inputs] $free_inputs] -endpoints_only] \
  [get_fanin -to [all_outputs] -startpoints_only]] {
  if {[get_property $pin is_port]} continue
  lappend port_cells [get_full_name [get_cells -of_objects $pin]]
}
proc upper_buffer {cell} {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $cell/A]] -filter "direction == output"]
  if {![llength $driver]} { return "" }
  set upper [get_cells -of_objects $driver]
  if {![string match BUF* [get_property $upper ref_name]]} { return "" }
  return [get_full_name $upper]
}
# A register behind a clock gate is lifted by its gate, whose clock pin
# takes the input of the leaf that drives it, one buffer delay earlier.
proc lift_gate {gate} {
  global block dbu changed lifted
  set gate_leaf [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $gate/CLK]] -filter "direction == output"]
  if {![llength $gate_leaf]} return
  set leaf [get_full_name [get_cells -of_objects $gate_leaf]]
  if {![string match BUF* [get_property [get_cells $leaf] ref_name]]} return
  set gain [expr {[get_property [get_pins $leaf/Y] arrival_max_rise] - [get_property [get_pins $leaf/A] arrival_max_rise]}]
  lassign [[$block findInst $gate] getLocation] x0 y0
  lassign [[$block findInst $leaf] getLocation] x1 y1
  if {$gain < 30 || abs($x1 - $x0) + abs($y1 - $y0) > 100 * $dbu} return
  set clock_input [[$block findInst $gate] findITerm CLK]
  set upper_net [[[$block findInst $leaf] findITerm A] getNet]
  lappend changed [[$clock_input getNet] getName] [$upper_net getName]
  $clock_input disconnect
  $clock_input connect $upper_net
  lappend lifted $gate
  puts "eco: clock gate $gate fed from the input of $leaf, [format %.0f $gain] ps earlier"
}
# Leaves that move load the buffer above them, which delays their
# neighbours: a port register on a leaf beside three lifted ones ended
# 91 ps behind the mean after the ECO's routing. Every leaf of a port
# register under the same buffer therefore moves with the first, and a
# second pass looks again. A register whose arrival, midway between early
# and late as sign-off takes it, is over 40 ps behind counts as late.
set port_leaves {}
foreach cell [lsort -unique $port_cells] {
  set clock_pin [get_pins -quiet -of_objects [get_cells $cell] -filter "is_register_clock == true"]
  if {[llength $clock_pin] != 1} continue
  set leaf_driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
  if {[llength $leaf_driver]} { lappend port_leaves [get_full_name [get_cells -of_objects $leaf_driver]] }
}
set port_leaves [lsort -unique $port_leaves]
# Sign-off takes each register's arrival midway between early and late, as
# the mean is taken; the late arrival alone reads about 25 ps later at SS.
proc midway_arrival {pin} {
  with_output_to_variable report [list report_arrival -scene SS -digits 3 [get_full_name $pin]]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} { return "" }
  return [expr {($early + $late) / 2}]
}
set lifted {}
foreach pass {1 2} {
foreach cell [lsort -unique $port_cells] {
  set clock_pin [get_pins -quiet -of_objects [get_cells $cell] -filter "is_register_clock == true"]
  if {[llength $clock_pin] != 1} continue
  # Registers of apb_clk have no core_clk arrival and stay as they are.
  set arrival [midway_arrival $clock_pin]
  if {$arrival eq "" || $arrival <= $mean + 40} continue
  set leaf_driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
  if {![llength $leaf_driver]} continue
  set leaf [get_full_name [get_cells -of_objects $leaf_driver]]
  if {$leaf in $lifted} continue
  if {[string match ICG* [get_property [get_cells $leaf] ref_name]]} {
    lift_gate $leaf
    continue
  }
  if {![string match BUF* [get_property [get_cells $leaf] ref_name]]} continue
  set parent [upper_buffer $leaf]
  if {$parent eq ""} continue
  set grandparent [upper_buffer $parent]
  if {$grandparent eq ""} continue
  set gain [expr {[get_property [get_pins $parent/Y] arrival_max_rise] - [get_property [get_pins $grandparent/A] arrival_max_rise]}]
  lassign [[$block findInst $leaf] getLocation] x0 y0
  lassign [[$block findInst $grandparent] getLocation] x1 y1
  if {$gain < 40 || abs($x1 - $x0) + abs($y1 - $y0) > 100 * $dbu} continue
  set upper_net [[[$block findInst $grandparent] findITerm A] getNet]
  set parent_net [get_nets -of_objects [get_pins $parent/Y]]
  foreach load [get_pins -quiet -of_objects $parent_net -filter "direction == input"] {
    set sibling [get_full_name [get_cells -of_objects $load]]
    if {$sibling ne $leaf && ($sibling ni $port_leaves || $sibling in $lifted)} continue
    # A clock gate among them takes the upper net at its clock pin.
    set input [[$block findInst $sibling] findITerm A]
    if {$input eq "NULL"} { set input [[$block findInst $sibling] findITerm CLK] }
    if {$input eq "NULL"} { error "eco: leaf $sibling has neither A nor CLK" }
    lappend changed [[$input getNet] getName] [$upper_net getName]
    $input disconnect
    $input connect $upper_net
    lappend lifted $sibling
    puts "eco: pass $pass, leaf $sibling fed from the input of $grandparent, [format %.0f $gain] ps earlier"
  }
}
}

# BUFFERS ON SHORT SETUP PATHS
# Hold repair at the tree, on global routes and after extraction each
# padded input paths against its own estimate of the clock, and left up to
# 110 ps of hold slack at FF on paths that then missed setup at SS. Other
# input paths kept strings of repeaters from a stage at which their
# register stood elsewhere, wandering 90 um up the strip and back. On a
# path under 60 ps of setup slack, single-fanout buffers are taken out one
# by one from the endpoint back, while the path keeps 5 ps over the hold
# margin at FF. A repeater goes only where its string starts within 150 um
# of the endpoint, which one driver covers.
proc min_delay {cell} {
  set worst 0
  foreach edge {rise fall} {
    set in [get_property [get_pins [get_full_name $cell]/A] arrival_min_$edge]
    set out [get_property [get_pins [get_full_name $cell]/Y] arrival_min_$edge]
    set worst [expr {max($worst, $out - $in)}]
  }
  return $worst
}
proc single_fanout_driver {pin} {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {![llength $driver]} { return "" }
  if {[llength [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]] != 1} { return "" }
  return $driver
}
proc location {pin} {
  set box [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}
set trimmed {}
foreach endpoint [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input"] {
  if {[get_property $endpoint slack_max] >= 60} continue
  set chain {}
  set pin $endpoint
  while {[set driver [single_fanout_driver $pin]] ne ""} {
    set cell [get_cells -of_objects $driver]
    if {![string match BUF* [get_property $cell ref_name]] && ![string match HB* [get_property $cell ref_name]]} break
    lappend chain $cell
    set pin [get_pins [get_full_name $cell]/A]
  }
  set source [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $source]} {
    lassign [location $source] x0 y0
  } else {
    # The buffer next to an input port stays, since sign-off wants one at
    # every port that meets logic and a register's D counts as logic.
    set chain [lrange $chain 0 end-1]
    set box [[[ord::get_db_block] findBTerm [get_full_name [get_ports -of_objects [get_nets -of_objects $pin]]]] getBBox]
    set x0 [expr {[$box xMin] / 1000.0}]
    set y0 [expr {[$box yMin] / 1000.0}]
  }
  lassign [location $endpoint] x1 y1
  set near [expr {abs($x1 - $x0) + abs($y1 - $y0) < 150}]
  set hold [get_property $endpoint slack_min]
  foreach cell $chain {
    if {!$near && ![string match hold* [get_full_name $cell]]} break
    set delay [min_delay $cell]
    if {$hold - $delay < $env(HOLD_MARGIN) + 5} break
    set hold [expr {$hold - $delay}]
    lappend trimmed [get_full_name $cell]
  }
}
set trimmed [lsort -unique $trimmed]
if {[llength $trimmed]} {
  foreach name $trimmed {
    foreach term [[$block findInst $name] getITerms] { if {[$term getNet] ne "NULL"} { lappend changed [[$term getNet] getName] } }
  }
  remove_buffers {*}$trimmed
}
puts "eco: [llength $trimmed] buffers taken off paths short of setup"

# CLOCK LEAVES
# Sign-off holds every register's clock pin to 60 ps of slew at the typical
# corner, which about 80 ps at SS matches. A leaf whose registers see over
# 65 ps at SS is resized up, a step at a time, until it meets that or runs
# out of sizes. Its registers arrive earlier too, which keeps the port
# registers on slow leaves within their skew bound.
set larger {BUFx2_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
set clock_pins [get_pins -of_objects [all_registers] -filter "is_register_clock == true"]
set resized {}
for {set round 0} {$round < 3} {incr round} {
  set leaves {}
  foreach pin $clock_pins {
    if {[get_property $pin slew_max_rise] <= 65} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver]} { lappend leaves [get_full_name [get_cells -of_objects $driver]] }
  }
  set grown 0
  foreach name [lsort -unique $leaves] {
    set inst [$block findInst $name]
    set step [lsearch $larger [[$inst getMaster] getName]]
    if {$step < 0 || $step == [llength $larger] - 1} continue
    $inst swapMaster [[ord::get_db] findMaster [lindex $larger [expr {$step + 1}]]]
    lappend resized $name
    foreach term [$inst getITerms] { if {[$term getNet] ne "NULL"} { lappend changed [[$term getNet] getName] } }
    incr grown
  }
  if {!$grown} break
}
set resized [lsort -unique $resized]
lappend new_cells {*}$resized
puts "eco: [llength $resized] clock leaves resized"

# HOLD CELLS THAT THE ROUTES LEFT SPARE
# Hold was padded on global routes against a clock that detailed routing and
# extraction moved again, and many of those cells now sit on paths with far
# more hold slack at FF than their own delay. One at a time, with the timing
# brought up to date after each, a cell is taken out where the worst path
# through it keeps the plan's 15 ps over the hold margin without it. The
# hold repair below pads whatever the removal leaves short.
set hold_cells [get_cells -quiet -filter "ref_name =~ HB*"]
set spare 0
foreach cell $hold_cells {
  set name [get_full_name $cell]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
  set delay [min_delay $cell]
  if {[get_property [get_pins $name/Y] slack_min] - $delay < $env(HOLD_MARGIN) + 5} continue
  foreach term [$inst getITerms] { if {[$term getNet] ne "NULL"} { lappend changed [[$term getNet] getName] } }
  remove_buffers $name
  incr spare
}
puts "eco: [llength $hold_cells] hold cells, $spare of them spare and taken out"

# HOLD AFTER THE CLOCK CHANGES
# A lifted leaf launches up to 100 ps earlier, and nothing above pads the
# paths that leave it. With the chains ordered by leaf, a scan link from a
# lifted leaf to a clock gate's registers missed hold at FF by 18 ps. Hold
# is repaired once more here, and its cells are placed and routed with the
# others.
set existing {}
foreach inst [$block getInsts] { dict set existing [$inst getName] 1 }
repair_hold $env(HOLD_MARGIN) {*}[hold_repair_options]
set padded 0
foreach inst [$block getInsts] {
  if {[dict exists $existing [$inst getName]]} continue
  lappend new_cells [$inst getName]
  foreach term [$inst getITerms] { if {[$term getNet] ne "NULL"} { lappend changed [[$term getNet] getName] } }
  incr padded
}
puts "eco: $padded hold cells after the clock changes"

# SLEW
# A load of a planned net within 10% of the library's slew limit of 320 ps,
# or any load over a limit, gets a repeater half way along the way from its
# driver. The margin keeps the repeaters' own wires from tipping others over.
with_output_to_variable violators { report_check_types -max_slew -max_capacitance -violators }
set loads [lmap {line pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $violators] { set pin }]
foreach net [$block getNets] {
  if {![$net isDoNotTouch]} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[get_property $pin slew_max] > 288} { lappend loads [get_full_name $pin] }
  }
}
set repeaters 0
foreach pin [lsort -unique $loads] {
  set load [get_pins -quiet $pin]
  if {![llength $load] || [get_property $load direction] ne "input"} continue
  set net [get_nets -of_objects $load]
  set db_net [$block findNet [get_full_name $net]]
  set driver ""
  foreach iterm [$db_net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
  if {$driver eq ""} continue
  lassign [[$driver getInst] getLocation] x0 y0
  lassign [[$block findInst [get_full_name [get_cells -of_objects $load]]] getLocation] x1 y1
  set location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
  # The loads are the planned repeaters, kept from repair, so their mark is
  # lifted for the insertion alone.
  set load_cell [get_cells -of_objects $load]
  $db_net setDoNotTouch 0
  unset_dont_touch $load_cell
  set repeater [insert_buffer -buffer_cell BUFx8_ASAP7_75t_R -load_pins $load -location $location \
    -buffer_name slew_repeater -net_name slew_net]
  set_dont_touch $load_cell
  lappend changed [$db_net getName] [get_full_name [get_nets -of_objects [get_pins [get_full_name $repeater]/Y]]]
  lappend new_cells [get_full_name $repeater]
  incr repeaters
}
puts "eco: $repeaters repeaters on nets over a limit"

# PARTITION INPUT BUDGETS
# The partition is signed off on minimum input delays by interface group,
# counted from the mean clock of its registers (::min_input_delay in its
# SDC). The views' hold arcs ask less, so the repairs above can leave a pin
# under its budget. A copy's mean register clock is taken as its clock
# pin's arrival, midway between early and late, plus the mean of its view's
# shortest and longest clock paths, which came within 2.4 ps of flat timing
# on every copy, and within 2.9 ps once the partition's input clock gates
# took clock buffers (runs/spares-1.rst). A pin whose earliest arrival at FF
# lies within 8 ps of its budget gets a delay cell at the pin. The repeaters and removed cells
# above change nets whose parasitics only extraction gives (a repeater sped
# one pin of T5 up by 17 ps), so this is judged on the written SPEF, and
# the delay cells are placed and routed in a pass of their own.
proc view_clock_path {lib_file slew kind} {
  set text [read [set channel [open $lib_file]]]
  close $channel
  regexp {lu_table_template\(template_2\)[^\}]*index_1\("([^"]+)"\)} $text -> index
  set pattern [string map [list KIND $kind] {KIND_clock_tree_path;\s*cell_rise\(template_2\)\s*\{\s*values\("([^"]+)"\)}]
  if {![regexp $pattern $text -> values]} { error "eco: no ${kind}_clock_tree_path in $lib_file" }
  set slews [split $index ,]
  set delays [split $values ,]
  for {set i 1} {$i < [llength $slews]} {incr i} {
    if {$slew <= [lindex $slews $i] || $i == [llength $slews] - 1} break
  }
  set s0 [lindex $slews [expr {$i - 1}]]
  set s1 [lindex $slews $i]
  set d0 [lindex $delays [expr {$i - 1}]]
  set d1 [lindex $delays $i]
  return [expr {$d0 + ($d1 - $d0) * ($slew - $s0) / ($s1 - $s0)}]
}
proc midway_arrival {pin corner} {
  with_output_to_variable report [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} { error "eco: no clock arrival at $pin" }
  return [expr {($early + $late) / 2.0}]
}
proc pad_partition_inputs {} {
  set block [ord::get_db_block]
  set sdc_text [read [set channel [open $::env(PARTITION_SDC)]]]
  close $channel
  if {![regexp {set ::min_input_delay \{(.*?)\n\}} $sdc_text -> budget_table]} { error "eco: no ::min_input_delay in $::env(PARTITION_SDC)" }
  set ff_view [string map [list _SS.lib _FF.lib] [lindex $::env(BOX_LIBS) 0]]
  set cells {}
  set least ""
  foreach copy [get_cells -filter "ref_name == itp_table"] {
    set clock_pin [get_pins [get_full_name $copy]/core_clk]
    set slew [get_property $clock_pin slew_max]
    set reference [expr {[midway_arrival [get_full_name $clock_pin] FF] \
      + ([view_clock_path $ff_view $slew min] + [view_clock_path $ff_view $slew max]) / 2.0}]
    foreach pin [get_pins -of_objects $copy -filter "direction == input"] {
      set port [get_property $pin lib_pin_name]
      if {$port in {core_clk scan_en}} continue
      set budget ""
      foreach {patterns delay} $budget_table {
        foreach pattern $patterns { if {[string match $pattern $port]} { set budget $delay } }
      }
      if {$budget eq ""} { error "eco: no minimum input delay for $port" }
      set earliest [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
      set over [expr {$earliest - $reference - $budget}]
      if {$least eq "" || $over < [lindex $least 0]} { set least [list $over [get_full_name $pin]] }
      if {$over >= 8} continue
      # A planned broadcast net keeps its mark, lifted for the insertion alone.
      set db_net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
      set planned [$db_net isDoNotTouch]
      $db_net setDoNotTouch 0
      set cell [insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $pin -buffer_name budget_delay -net_name budget_net]
      if {$planned} { $db_net setDoNotTouch 1 }
      lappend cells [get_full_name $cell]
    }
  }
  puts [format "eco: least margin over a partition input budget %.1f ps at %s; %d delay cells" {*}$least [llength $cells]]
  return $cells
}

# PLACE AND ROUTE THE CHANGE
# Only the new cells move. Every net whose pins changed loses its wire and
# is routed again. Where the legalizer leaves a new cell over a held one
# (seen once, on a layout whose placement was crowded near the new cells),
# both cells of each such pair are legalized again with the rest held.
proc overlapping_cells {} {
  set block [ord::get_db_block]
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
  set found {}
  dict for {y cells} $rows {
    set end -1
    set last ""
    foreach cell [lsort -integer -index 0 $cells] {
      lassign $cell x0 x1 name
      if {$x0 < $end} { lappend found $last $name }
      if {$x1 > $end} {
        set end $x1
        set last $name
      }
    }
  }
  return [lsort -unique $found]
}
proc legalize_only {names} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $names} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
}
legalize_only $new_cells
set overlaps [overlapping_cells]
if {[llength $overlaps]} {
  puts "eco: [llength $overlaps] cells overlap after legalizing and are placed again: [join $overlaps { }]"
  foreach name $overlaps {
    set inst [$block findInst $name]
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    foreach term [$inst getITerms] { if {[$term getNet] ne "NULL"} { lappend changed [[$term getNet] getName] } }
  }
  legalize_only $overlaps
  set left [overlapping_cells]
  if {[llength $left]} { error "eco: cells still overlap: [join $left { }]" }
}
foreach name [lsort -unique $changed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
lassign [split $env(ROUTING_LAYERS) -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $env(REPORTS)/eco_drc.rpt -verbose 1

# FILL AND OUTPUTS
proc fill_and_write {} {
  set fillers {}
  foreach flavour $::env(VT_FLAVOURS) {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fillers ${cell}_ASAP7_75t_$flavour
    }
  }
  filler_placement $fillers
  global_connect
  check_placement -verbose
  file mkdir $::env(RESULTS)/eco
  write_db $::env(RESULTS)/eco/final.odb
  write_def $::env(RESULTS)/eco/final.def
  write_verilog $::env(RESULTS)/eco/final.v
  write_sdc $::env(RESULTS)/eco/final.sdc
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::env(RESULTS)/eco/final.spef
  read_spef $::env(RESULTS)/eco/final.spef
  read_constraints
}
fill_and_write

# HOLD ON EXTRACTED WIRES
# The spare hold cells above are judged on estimated wires. Once extracted,
# 15 scan links between retire queue entries came out up to 16 ps short at
# FF, so every endpoint under 8 ps of hold with setup to spare takes delay
# cells at its pin.
proc pad_short_hold {} {
  set cells {}
  foreach pin [sta::endpoints] {
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"} continue
    set slack [get_property $pin slack_min]
    if {$slack >= 8 || [get_property $pin slack_max] < 100} continue
    set name [get_full_name $pin]
    for {set count 0} {$count < int(ceil((8 - $slack) / 15.0))} {incr count} {
      set cell [insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [get_pins $name] -buffer_name hold_extracted \
        -net_name hold_extracted_net]
      lappend cells [get_full_name $cell]
    }
  }
  puts "eco: [llength $cells] delay cells on endpoints short of hold on extracted wires"
  return $cells
}

# BUDGETS ON EXTRACTED WIRES
set budget_cells {}
for {set pass 0} {$pass < 3} {incr pass} {
  global_route -start_incremental
  set cells [concat [pad_short_hold] [pad_partition_inputs]]
  if {![llength $cells]} {
    global_route -end_incremental
    break
  }
  if {$pass == 2} { error "eco: hold or partition input budgets still short after two passes" }
  lappend budget_cells {*}$cells
  remove_fillers
  legalize_only $cells
  foreach name $cells {
    foreach term [[$block findInst $name] getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $env(REPORTS)/eco_budget_drc.rpt -verbose 1
  fill_and_write
}
puts "eco: [llength $budget_cells] delay cells on partition inputs under their budget and 8 ps"
source $env(FLOW_DIR)/common/reports.tcl
flow_reports eco
report_check_types -max_slew -max_capacitance -violators > $env(REPORTS)/eco_limits.txt
