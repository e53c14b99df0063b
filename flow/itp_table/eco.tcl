source $env(FLOW_DIR)/itp_table/session.tcl
read_db $env(RESULTS)/final.odb
set ::clock_tree_built 1
source $env(FLOW_DIR)/common/timing.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
remove_fillers
global_route -start_incremental
set changed {}
set new_cells {}

# CLOCK GATE ENABLES
# The tree builder's copies of the input clock gates sit early on the tree,
# so an enable that comes from a port has the least time of any path. Where
# a repair buffer stands between a port's buffer and the gate that makes an
# enable short of 8 ps, that gate takes the port buffer's output itself.
read_spef $env(RESULTS)/final.spef
proc net_driver {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return ""
}
proc is_buffer {iterm} { return [string match BUF* [[[$iterm getInst] getMaster] getName]] }
set bypassed 0
foreach enable [get_pins -quiet -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA"] {
  if {[get_property $enable slack_max] >= 8} continue
  set gate [net_driver [[$block findITerm [get_full_name $enable]] getNet]]
  if {$gate eq ""} continue
  foreach input [[$gate getInst] getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
    set repeater [net_driver [$input getNet]]
    if {$repeater eq "" || ![is_buffer $repeater]} continue
    set source_net [[[$repeater getInst] findITerm A] getNet]
    set port_buffer [net_driver $source_net]
    if {$port_buffer eq "" || ![is_buffer $port_buffer]} continue
    if {![llength [[[[$port_buffer getInst] findITerm A] getNet] getBTerms]]} continue
    lappend changed [[$input getNet] getName] [$source_net getName]
    $input disconnect
    $input connect $source_net
    incr bypassed
    puts "eco: [[$gate getInst] getName]/[[$input getMTerm] getName] taken from [$source_net getName]"
  }
}
puts "eco: $bypassed enable gate inputs moved ahead of their repeaters"

# SLVT ON THE ENABLES
# The input clock gates' registers make up most of the partition's flops, so
# the mean arrival that the port budgets count from lies a gate delay (about
# 55 ps) after the gates' own clock pins. An enable from a port then has
# about 95 ps for its port buffer, OR gate and wire. Each gate whose enable
# is short of the margin gets SLVT cells of the same size, so placement and
# routing stay as they are, in the gate that makes the enable and the port
# buffers ahead of that. The clock gate itself keeps its flavour, because a
# faster gate would clock its registers ahead of the port data.
proc to_fast_flavour {inst} {
  set master [[$inst getMaster] getName]
  set fast [regsub {_ASAP7_75t_(R|L)$} $master _ASAP7_75t_[lindex $::env(ECO_FLAVOURS) 0]]
  if {$fast eq $master} { return 0 }
  replace_cell [$inst getName] $fast
  puts "eco: [$inst getName] $master -> $fast"
  return 1
}
# The whole cone from the ports to a short enable goes, not only its last
# cells: with the spare groups in, the tree put one input clock gate on a
# leaf 25 ps ahead of the others, and the port buffer and the first
# inverter of its enable were still LVT (runs/spares-1.rst).
proc enable_cone {iterm depth} {
  set cone {}
  set driver [net_driver [$iterm getNet]]
  if {$driver eq "" || $depth == 0 || [[[$driver getInst] getMaster] isSequential]} { return $cone }
  lappend cone [$driver getInst]
  foreach input [[$driver getInst] getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
    lappend cone {*}[enable_cone $input [expr {$depth - 1}]]
  }
  return $cone
}
set swapped 0
set seen {}
foreach enable [get_pins -quiet -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA"] {
  if {[get_property $enable slack_max] >= $env(ECO_SETUP_MARGIN)} continue
  set cone [enable_cone [$block findITerm [get_full_name $enable]] 6]
  foreach inst $cone {
    if {[$inst getName] in $seen} continue
    lappend seen [$inst getName]
    incr swapped [to_fast_flavour $inst]
  }
}
puts "eco: $swapped cells on clock gate enables moved to SLVT"

# PORT BUFFERS
# Sign-off wants a buffer between every output and logic on its net. A
# chain's last flop, whose output also feeds the logic, gets one a
# micrometre inside the pin that drives the port alone.
set core [$block getCoreArea]
foreach term [$block getBTerms] {
  if {[$term getIoType] ne "OUTPUT" || [$term getSigType] ne "SIGNAL"} continue
  set net [$term getNet]
  if {$net eq "NULL"} continue
  set loads 0
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
  if {!$loads} continue
  set box [$term getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set x [expr {min(max($x, [$core xMin] / double($dbu) + 1.0), [$core xMax] / double($dbu) - 1.0)}]
  set y [expr {min(max($y, [$core yMin] / double($dbu) + 1.0), [$core yMax] / double($dbu) - 1.0)}]
  set buffer [insert_buffer -load_pins [get_ports [$term getName]] -buffer_cell BUFx4f_ASAP7_75t_R \
    -location [list $x $y] -buffer_name port_buffer -net_name port_net]
  foreach pin {A Y} { lappend changed [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/$pin]]] }
  lappend new_cells [get_full_name $buffer]
  puts "eco: buffer at output [$term getName]"
}

# Sign-off wants a buffer at every input that switches, too. The port path
# hold repair leaves most register inputs behind a delay cell; an input that
# still meets anything but a buffer or a delay cell gets a small buffer a
# micrometre inside its pin, which the repair below may not take out.
set input_buffers 0
foreach term [$block getBTerms] {
  if {[$term getIoType] ne "INPUT" || [$term getName] in {core_clk scan_en}} continue
  set net [$term getNet]
  if {$net eq "NULL"} continue
  set bare 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match {BUF*} [[[$iterm getInst] getMaster] getName]]
        && ![string match {HB*} [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
  }
  if {!$bare} continue
  set box [$term getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set x [expr {min(max($x, [$core xMin] / double($dbu) + 1.0), [$core xMax] / double($dbu) - 1.0)}]
  set y [expr {min(max($y, [$core yMin] / double($dbu) + 1.0), [$core yMax] / double($dbu) - 1.0)}]
  set old_loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
  set buffer [insert_buffer -load_pins $old_loads -buffer_cell BUFx2_ASAP7_75t_R \
    -location [list $x $y] -buffer_name port_buffer -net_name port_net]
  set_dont_touch $buffer
  foreach pin {A Y} { lappend changed [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/$pin]]] }
  lappend new_cells [get_full_name $buffer]
  incr input_buffers
}
puts "eco: $input_buffers buffers at inputs that met a register or gate straight"

# HOLD CELLS ON SHORT PORT PATHS
# The coarse delay cells of the port-path hold repair overshoot on the
# configuration inputs, whose minimum input delay is 0 ps: hist_len_q[3]
# kept 23 ps of hold at FF and 11 ps of setup at SS. On a port path short
# of the setup margin, each delay cell is stepped down once, largest
# first, while the path keeps the hold margin at FF.
proc delay_chain {pin} {
  set chain {}
  set iterm [[ord::get_db_block] findITerm $pin]
  while 1 {
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "" || ![regexp {^(HB[1-4]xp67|BUFx2)_} [[[$driver getInst] getMaster] getName]]} break
    if {[llength [[$iterm getNet] getITerms]] != 2} break
    lappend chain [$driver getInst]
    set iterm [[$driver getInst] findITerm A]
  }
  if {![llength [[$iterm getNet] getBTerms]]} { return {} }
  return $chain
}
set steps {HB4xp67 HB3xp67 HB3xp67 HB2xp67 HB2xp67 HB1xp67}
set stepped 0
foreach endpoint [get_pins -quiet -of_objects [all_registers -edge_triggered -cells] -filter "lib_pin_name == D"] {
  if {[get_property $endpoint slack_max] >= $env(ECO_SETUP_MARGIN)} continue
  set cells {}
  foreach inst [delay_chain [get_full_name $endpoint]] {
    if {[regexp {^HB([2-4])xp67_} [[$inst getMaster] getName] -> size]} { lappend cells [list $size $inst] }
  }
  foreach entry [lsort -integer -decreasing -index 0 $cells] {
    set inst [lindex $entry 1]
    set master [[$inst getMaster] getName]
    regexp {^(HB[2-4]xp67)_ASAP7_75t_(.*)$} $master -> size flavour
    set smaller [dict get $steps $size]_ASAP7_75t_$flavour
    set before [get_property $endpoint slack_max]
    replace_cell [$inst getName] $smaller
    if {[get_property $endpoint slack_min] < $env(HOLD_MARGIN) || [get_property $endpoint slack_max] <= $before} {
      replace_cell [$inst getName] $master
      continue
    }
    puts "eco: [$inst getName] $master -> $smaller on the way to [get_full_name $endpoint]"
    lappend new_cells [$inst getName]
    foreach pin {A Y} { lappend changed [[[$inst findITerm $pin] getNet] getName] }
    incr stepped
  }
}
puts "eco: $stepped delay cells stepped down on port paths"

# PLACE AND ROUTE THE CHANGE
# Only the new cells move, and only the changed nets are routed again.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $new_cells} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
foreach name [lsort -unique $changed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
lassign [split $env(ROUTING_LAYERS) -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $env(REPORTS)/eco_drc.rpt -verbose 1

# SETUP MARGIN
# The last routed repair stopped at its default target of zero, which left
# the input clock gates' enables 0.9 ps short at sign-off.
source $env(TOOLS_DIR)/routed_repair.tcl
repair_routed $env(HOLD_MARGIN) $env(PORT_HOLD_MARGIN) "-ext_model_file $platform_dir/rcx_patterns.rules" \
  $env(ECO_SETUP_MARGIN)

# FILL AND OUTPUTS
set fillers {}
foreach flavour [concat $env(VT_FLAVOURS) $env(ECO_FLAVOURS)] {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

file mkdir $env(RESULTS)/eco
write_db $env(RESULTS)/eco/final.odb
write_def $env(RESULTS)/eco/final.def
write_verilog $env(RESULTS)/eco/final.v
write_sdc $env(RESULTS)/eco/final.sdc
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $env(RESULTS)/eco/final.spef
read_spef $env(RESULTS)/eco/final.spef
check_antennas -report_file $env(REPORTS)/eco_antennas.txt
source $env(FLOW_DIR)/common/reports.tcl
flow_reports eco
