source $env(FLOW_DIR)/itp_table/session.tcl
read_db $env(RESULTS)/5_place.odb
source $env(FLOW_DIR)/common/timing.tcl

# PORT BUFFERS
# Sign-off wants a buffer at every input that switches, unless the input
# meets only its own register. lk_valid and up_op also feed the input clock gates'
# enables, so each such input gets a buffer next to its pin.
set block [ord::get_db_block]
foreach term [$block getBTerms] {
  if {[$term getIoType] ne "INPUT" || [$term getName] in {core_clk scan_en}} continue
  set net [$term getNet]
  if {$net eq "NULL"} continue
  set logic 0
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isSequential]} { set logic 1 }
  }
  if {!$logic} continue
  set box [$term getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {[$box yMin] / 1000.0 - 1.0}]
  insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R -location [list $x $y] \
    -buffer_name port_buffer -net_name port_net
  # Repair would otherwise hang logic on the port net again.
  set_dont_touch [get_nets [$net getName]]
  puts "cts: buffer at input [$term getName]"
}
detailed_placement

# CLOCK WIRES
# Clock nets route on M4 to M6, so their estimate takes M5 in place of the
# platform's figure, which is about three times the resistance.
set_wire_rc -clock -layer M5

# TREE
# The slew aim is the sign-off limit at the typical corner, met here at the
# slow one. The skew bound keeps the builder from spending skew on paths,
# because port registers must stay within 30 ps of the mean arrival.
# The input clock gates take their enables straight from lk_valid and up_op.
# A gate at the root is clocked about 95 ps ahead of the registers, which
# left those enables 55 ps short, so the gates are copied down to the leaves.
# Every register of the partition sits behind a clock gate, so the spare
# flops were the only free sinks on the root. Left to the builder, they
# drew a tree of 146 buffers in place of 62 and made every register 38 ps
# later (runs/spares-1.rst). They leave the root for the build, and each
# then joins the leaf nearest to it.
set spare_flops {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
  [$inst findITerm CLK] disconnect
  lappend spare_flops $inst
}
source $env(TOOLS_DIR)/clock_tree.tcl
build_clock_tree $env(CLOCK_SLEW) $env(CLOCK_SKEW)
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} { lappend leaves $inst }
}
foreach flop $spare_flops {
  set x [[$flop getBBox] xMin]
  set y [[$flop getBBox] yMin]
  set nearest ""
  foreach leaf $leaves {
    set distance [expr {abs([[$leaf getBBox] xMin] - $x) + abs([[$leaf getBBox] yMin] - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $leaf] }
  }
  [$flop findITerm CLK] connect [[[lindex $nearest 1] findITerm Y] getNet]
}
puts "cts: [llength $spare_flops] spare flops on their nearest leaves"

# INPUT CLOCK GATE EDGES
# An input clock gate takes its enable from a port, and its setup time
# grows with the slew at its clock pin: 68 ps at the 69 ps edge of a leaf
# with 17 loads, which left an enable 1 ps short at sign-off. Each leaf
# that drives an input clock gate is sized up until the gate's edge at SS
# is at most INPUT_GATE_SLEW.
proc pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
proc sharpen_input_gates {limit} {
  set block [ord::get_db_block]
  set sizes {BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
  estimate_parasitics -placement
  set sized 0
  foreach round {1 2} {
    set leaves {}
    foreach clock_pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == CLK"] {
      if {![string match *input_gate* [get_full_name $clock_pin]]} continue
      if {[pin_slew $clock_pin] <= $limit} continue
      set net [[$block findITerm [get_full_name $clock_pin]] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend leaves [[$iterm getInst] getName] }
      }
    }
    foreach leaf [lsort -unique $leaves] {
      set inst [$block findInst $leaf]
      set master [[$inst getMaster] getName]
      set next [lsearch -exact $sizes $master]
      if {$next < 0 || $next == [llength $sizes] - 1} continue
      replace_cell $leaf [lindex $sizes [expr {$next + 1}]]
      puts "cts: leaf $leaf $master -> [lindex $sizes [expr {$next + 1}]] for an input clock gate's edge"
      incr sized
    }
    estimate_parasitics -placement
  }
  detailed_placement
  puts "cts: $sized leaves sized up for the input clock gates"
}
sharpen_input_gates $env(INPUT_GATE_SLEW)

# The input clock gates' enables come from ports through a port buffer, an
# OR gate and often a repair buffer, and the gate's own setup time (50 to
# 68 ps at SS) is the largest part of what is left. The gates take the
# ECO's SLVT flavour now, before hold repair, so that the port paths' hold
# cells are chosen against the gates' faster edges.
set fast_gates 0
foreach inst [get_cells -filter "ref_name =~ ICG*"] {
  set name [get_full_name $inst]
  if {![string match *input_gate* $name]} continue
  set master [get_property $inst ref_name]
  set fast [regsub {_ASAP7_75t_(R|L)$} $master _ASAP7_75t_[lindex $env(ECO_FLAVOURS) 0]]
  if {$fast eq $master} continue
  replace_cell $name $fast
  incr fast_gates
}
detailed_placement
puts "cts: $fast_gates input clock gates moved to SLVT"

# PORT BUDGETS BEHIND THE TREE
# The SDC counts port delays from the registers' mean clock arrival once the
# tree exists, so it is read again.
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
estimate_parasitics -placement

# MACRO CLOCK PINS
# The builder gives each macro a leaf buffer of its own at the level of the
# register leaves. A macro on an earlier branch of its own would cost hold
# cells on every macro input, so the stage fails if one arrives more than
# the skew bound off the registers' mean.
proc rise_arrival {pin corner} {
  with_output_to_variable report [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} { error "cts: no arrival at $pin" }
  return [expr {($early + $late) / 2}]
}
foreach corner {SS FF} {
  set mean [mean_clock_arrival core_clk $corner]
  foreach pin [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "name == clk"] {
    set offset [expr {[rise_arrival [get_full_name $pin] $corner] - $mean}]
    puts [format "cts: %s %s arrives %+.1f ps from the registers' mean of %.1f ps" $corner [get_full_name $pin] $offset $mean]
    if {abs($offset) > $env(CLOCK_SKEW)} { error "cts: macro clock off the register tree" }
  }
}

# EARLY INPUT CLOCK GATES
# An input clock gate's enable comes from a port, timed from the registers'
# mean arrival, so a gate on an early leaf loses that lead from its setup.
# With the spare groups in, the tree hung slice 0's update gates on a leaf
# 7 ps ahead of the other input gates, and their enables read 9.5 ps at
# sign-off. A gate short of the ECO's setup aim whose enable holds with room
# gets a buffer on its clock pin; its registers move with it.
set delayed 0
foreach clock_pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == CLK"] {
  if {![string match *input_gate* [get_full_name $clock_pin]]} continue
  set enable [get_pins [get_full_name [get_cells -of_objects $clock_pin]]/ENA]
  if {[get_property $enable slack_max] >= $env(ECO_SETUP_MARGIN) || [get_property $enable slack_min] < 40} continue
  lassign [[$block findITerm [get_full_name $clock_pin]] getAvgXY] - x y
  set buffer [insert_buffer -load_pins $clock_pin -buffer_cell BUFx4_ASAP7_75t_R \
    -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]] -buffer_name input_gate_delay -net_name input_gate_clock]
  [$block findNet [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]]] setSigType CLOCK
  incr delayed
}
detailed_placement
estimate_parasitics -placement
puts "cts: $delayed input clock gates take a clock buffer"

# REPAIR AT BOTH CORNERS
# The macros need 50 ps of hold at every corner, which the fast-corner repair
# alone would not see.
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
repair_hold $env(HOLD_MARGIN) $env(PORT_HOLD_MARGIN)
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
source $env(FLOW_DIR)/common/reports.tcl
flow_reports cts
foreach corner {SS FF} {
  report_clock_skew -corner $corner > $env(REPORTS)/cts_skew_$corner.txt
  report_clock_latency -corner $corner > $env(REPORTS)/cts_latency_$corner.txt
}
write_db $env(RESULTS)/7_cts.odb
