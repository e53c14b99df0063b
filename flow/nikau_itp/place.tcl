source $env(FLOW_DIR)/common/libraries.tcl
read_db $env(RESULTS)/4_global_place.odb
source $env(FLOW_DIR)/common/timing.tcl

# STATIC TEST PINS
# Both sign-off modes hold scan_en and test_mode by case analysis, so their
# transitions are never timed there. The flow leaves them free for hold
# repair of the shift paths, and takes them out of setup, where their
# fan-out trees would draw every repair.
set_false_path -setup -from [get_ports {scan_en test_mode}]
source $env(FLOW_DIR)/common/port_registers.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PORT REGISTERS HELD AT THEIR PINS
# The registers that place_port_registers puts 2 um inside the west and
# south edges stay there through timing-driven placement, so that the placer
# times the select and capture logic against them where they will be.
place_port_registers 2.0
set inward [expr {round(2.0 * $dbu)}]
set pinned {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  lassign [$inst getLocation] x y
  if {$x == $inward || $y == $inward} { lappend pinned $inst }
}
foreach inst $pinned { $inst setPlacementStatus FIRM }
puts "place: [llength $pinned] port cells held at their pins"

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -routability_driven -density $env(PLACE_DENSITY) -skip_io
foreach inst $pinned { $inst setPlacementStatus PLACED }
place_port_registers 2.0

# SPARE CELLS
# Coverage groups over the hub and the band, and site groups at the APB
# registers, the configuration crossing, retire's operation choice and the
# hit registers. Site groups hold a change of ECO 1's shape mapped onto the
# spare types: 16 apb_clk flops at the APB registers, 8 core_clk flops at
# the crossing and 251 gates (runs/spares-1.rst).
source $env(FLOW_DIR)/scan/stitch.tcl
source $env(FLOW_DIR)/common/spares.tcl
set t1 [spare_box_um u_table1]
set t4 [spare_box_um u_table4]
set t5 [spare_box_um u_table5]
set band_top 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] >= round([lindex $t4 2] * $dbu)} { set band_top [expr {max($band_top, [$box yMax] / double($dbu))}] }
}
set hub_box [list [lindex $t1 0] [lindex $t1 3] [lindex $t1 2] [lindex $t5 1]]
set band_box [list [lindex $t4 0] [lindex $t4 3] [lindex $t4 2] $band_top]
puts "place: spare boxes hub [join $hub_box { }], band [join $band_box { }]"
insert_spares nikau_itp $env(REPORTS)/synth_cells.txt [list $hub_box $band_box] {
  {apb u_apb_regs.* {AO32 62 INV 38 OA331 8 OA332 3} apb_clk 16}
  {retire u_retire_queue*op* {AO32 51 INV 25 OA22 13 OA331 15 OA332 2} core_clk 2}
  {crossing u_config_receive.* {AO32 1 INV 9 OA22 8} core_clk 8}
  {select u_select.hit* {AO32 16} core_clk 2}
} {} 25.0 24 core_clk

# The inverter behind an input register's inverted output joins it.
set joined 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  set output [$inst findITerm QN]
  set data [$inst findITerm D]
  if {$output eq "NULL" || $data eq "NULL" || [$output getNet] eq "NULL" || [$data getNet] eq "NULL"} continue
  if {![llength [[$data getNet] getBTerms]]} continue
  foreach iterm [[$output getNet] getITerms] {
    set load [$iterm getInst]
    if {$load eq $inst || ![$iterm isInputSignal] || ![string match INV* [[$load getMaster] getName]]} continue
    $load setLocation {*}[$inst getLocation]
    incr joined
  }
}
puts "place: $joined inverters moved to their input registers"
detailed_placement

# BROADCAST REPEATERS
# Every net into two or more partitions gets a planned tree. A head repeater
# in the hub, in the column of the partitions' pin and the row of its
# source, drives three legs: one in the T0/T1 channel for both pins there,
# one at the hub's north edge for T5 to T7, and one at the band's south edge
# for T2 to T4, fed through a middle repeater half way across. Every leg
# runs straight north or south on M7 over the partitions, so the channels
# carry no horizontal wiring. The planned cells and their nets are kept from
# repair, which else buffers these nets in strings of small cells.
#
# With every north leg, east leg and middle repeater in one row, those rows
# drew ten times the top's mean power density and dropped 3% of the supply.
# Neighbouring nets' repeaters therefore take successive rows, the legs over
# 12 rows next to their partitions and the middles over 48 rows above the
# east legs.
proc box_um {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return ""
}
set hub_low [expr {[lindex [box_um u_table1] 3] + 1.5}]
set hub_high [expr {[lindex [box_um u_table5] 1] - 1.5}]
set band_low [expr {[lindex [box_um u_table4] 3] + 1.5}]
set south_channel [expr {([lindex [box_um u_table0] 3] + [lindex [box_um u_table1] 1]) / 2}]
set east_shift [expr {[lindex [box_um u_table2] 0] - [lindex [box_um u_table0] 0]}]
set legs [list south {u_table0 u_table1} $south_channel BUFx4f_ASAP7_75t_R 0 \
  north {u_table5 u_table6 u_table7} $hub_high BUFx6f_ASAP7_75t_R -0.54 \
  east {u_table2 u_table3 u_table4} $band_low BUFx6f_ASAP7_75t_R 0.54]
set middle_low [expr {$band_low + 7.0}]

set broadcast_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set partition_loads 0
  set clock 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isBlock]} continue
    incr partition_loads
    if {[get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] is_clock]} { set clock 1 }
  }
  # The clock tree drives the partitions' clock pins.
  if {$partition_loads >= 2 && !$clock} { lappend broadcast_nets $net }
}
# The inverter behind a source register drives the way to the head through
# repeaters of its own. Left to repair, that wire got a string of small
# buffers, so the inverter is sized up and kept where its net is short.
set strong_inverter [[ord::get_db] findMaster INVx6_ASAP7_75t_R]
set planned {}
set spread 0
foreach net $broadcast_nets {
  set driver [net_driver $net]
  set heads {}
  set column ""
  foreach {leg members level cell row_step} $legs {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getInst] getName] ni $members} continue
      lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set box [$iterm getBBox]
      set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
    if {![llength $loads]} continue
    set y [expr {$level + $row_step * ($spread % 12)}]
    set repeater [insert_buffer -buffer_cell $cell -load_pins [get_pins $loads] -location [list $pin_x $y] \
      -buffer_name broadcast_$leg -net_name broadcast_$leg]
    lappend planned $repeater
    if {$leg eq "east"} {
      set column [expr {$pin_x - $east_shift}]
      set middle [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -load_pins [get_pins [get_full_name $repeater]/A] \
        -location [list [expr {$column + $east_shift / 2}] [expr {$middle_low + 0.54 * ($spread % 48)}]] \
        -buffer_name broadcast_middle -net_name broadcast_middle]
      lappend planned $middle
      lappend heads [get_full_name $middle]/A
    } else {
      if {$column eq ""} { set column $pin_x }
      lappend heads [get_full_name $repeater]/A
    }
  }
  incr spread
  set row [expr {$band_low + 1.0}]
  if {$driver ne ""} { set row [expr {[lindex [[$driver getInst] getLocation] 1] / double($dbu)}] }
  set row [expr {min(max($row, $hub_low + 12), $hub_high - 12)}]
  set head [insert_buffer -buffer_cell BUFx8_ASAP7_75t_R -load_pins [get_pins $heads] -location [list $column $row] \
    -buffer_name broadcast_head -net_name broadcast_head]
  lappend planned $head
  if {$driver eq ""} continue

  # Root repeaters every 120 um of the way from the source, first along its
  # row and then along the head's column.
  lassign [[$driver getInst] getLocation] source_x source_y
  set source_x [expr {$source_x / double($dbu)}]
  set source_y [expr {$source_y / double($dbu)}]
  set across [expr {abs($column - $source_x)}]
  set way [expr {$across + abs($row - $source_y)}]
  set next [get_full_name $head]/A
  for {set step [expr {int(ceil($way / 120.0)) - 1}]} {$step > 0} {incr step -1} {
    set reach [expr {$way * $step / ceil($way / 120.0)}]
    if {$reach <= $across} {
      set point [list [expr {$source_x + ($column > $source_x ? $reach : -$reach)}] $source_y]
    } else {
      set point [list $column [expr {$source_y + ($row > $source_y ? 1 : -1) * ($reach - $across)}]]
    }
    set root [insert_buffer -buffer_cell BUFx8_ASAP7_75t_R -load_pins [get_pins $next] -location $point \
      -buffer_name broadcast_root -net_name broadcast_root]
    lappend planned $root
    set next [get_full_name $root]/A
  }

  # A source whose other loads lie close by keeps its net and size.
  set near 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [get_full_name [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]] eq $next} continue
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x / double($dbu) - $source_x) + abs($y / double($dbu) - $source_y) > 30} { set near 0 }
  }
  if {$near && [string match INV* [[[$driver getInst] getMaster] getName]]} {
    [$driver getInst] swapMaster $strong_inverter
    set_dont_touch [get_cells [[$driver getInst] getName]]
    set_dont_touch [get_nets [$net getName]]
  }
}
foreach inst $planned {
  set_dont_touch $inst
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
}
puts "place: [llength $broadcast_nets] broadcast nets, [llength $planned] planned repeaters"
detailed_placement
# Later steps would move the legalized repeaters off their columns.
foreach inst $planned { [$block findInst [get_full_name $inst]] setPlacementStatus FIRM }

# REPAIR
# scan_en and the synchronous reset reach every flop. A fanout limit for the
# repair step alone builds their buffer trees, and the SDC stays untouched.
set_max_fanout 24 [current_design]
estimate_parasitics -placement
repair_design -max_wire_length 500
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
improve_placement
global_connect

# REPORTS
estimate_parasitics -placement
source $env(FLOW_DIR)/common/reports.tcl
flow_reports place
set check_floorplanning 0
source $env(FLOW_DIR)/common/checks.tcl
write_db $env(RESULTS)/5_place.odb
write_def $env(RESULTS)/5_place.def
