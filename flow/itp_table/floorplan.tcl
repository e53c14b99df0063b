source $env(FLOW_DIR)/common/libraries.tcl

# DESIGN
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $memory_lefs {
  if {[file rootname [file tail $lef]] in $env(MACROS)} { read_lef $lef }
}
read_verilog $env(RESULTS)/synth.v
link_design $env(DESIGN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270

# OUTLINE
# The width is fixed by the top's M7 demand over a partition. The core's
# height follows from a starting utilization of 52% on the final RTL
# (cells and macros 3,599 um2): 36.62 um, rounded up to 136 rows, an even
# count so that both core edges carry the same rail and the MX copies match
# the R0 copies. The rows stop one row short of the north and south edges
# of the outline: an edge rail, its vias and the cells' edge layers reach
# up to 23 nm past the rows, and would else lie outside the outline that the
# abstract gives to the top. The stage stops above 57%.
set width 189.0
set core_rows 136
set edge_rows 1
set core_low [expr {$edge_rows * $row_height}]
set core_high [expr {$core_low + $core_rows * $row_height}]
set height [expr {$core_high + $edge_rows * $row_height}]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} { lappend macros $inst }
}
set utilization [expr {$cell_area / ($width * ($core_high - $core_low))}]
puts "floorplan: cell and macro area [format %.1f $cell_area] um2, outline $width x [format %.2f $height] um,\
  core [format %.2f $core_low] to [format %.2f $core_high] um, [format %.1f [expr {100 * $utilization}]]% utilization"
if {$utilization > 0.57} { error "floorplan: cells outgrow the frozen outline" }
initialize_floorplan -site asap7sc7p5t -die_area "0 0 $width $height" -core_area "0 $core_low $width $core_high"
source $platform_dir/openRoad/make_tracks.tcl
source $env(FLOW_DIR)/common/timing.tcl

# MACROS
# Four macros sit on the south core edge, away from the pins on the north edge.
# Each pair is mirrored so that both pin edges face one shared channel.
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
if {[llength $macros] != 4} { error "floorplan: expected four macros, found [llength $macros]" }
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set pin_channel 8.64
set pair_width [expr {2 * $macro_width + $pin_channel}]
foreach {first second} $macros centre [list [expr {$pair_width / 2}] [expr {$width - $pair_width / 2}]] {
  set left [expr {floor(($centre - $pair_width / 2) / $site_width) * $site_width}]
  set right [expr {$left + $macro_width + $pin_channel}]
  place_macro -macro_name [$first getName] -location "$left $core_low" -orientation MY
  place_macro -macro_name [$second getName] -location "$right $core_low" -orientation R0
  # Logic stays out of the pin channel, so that it is left to the buffers
  # that drive the macro pins.
  create_blockage -region "[expr {$left + $macro_width}] $core_low $right [expr {$core_low + $macro_height}]" -soft
}
foreach inst $macros { $inst setPlacementStatus FIRM }

# PINS
# Every signal pin lies on the north edge, alternating M3 and M5. History bits
# of lookup and update share a slot pair per index so that both folds start
# from one place, and the narrow control and result pins sit in the middle.
set buses [dict create]
foreach port [concat [all_inputs] [all_outputs]] {
  set port_name [get_full_name $port]
  regexp {^([^\[]+)(\[([0-9]+)\])?$} $port_name -> base - bit
  dict lappend buses $base [list [expr {$bit eq "" ? 0 : $bit}] $port_name]
}
proc bus_bits {name} {
  set bits {}
  foreach pair [lsort -integer -index 0 [dict get $::buses $name]] { lappend bits [lindex $pair 1] }
  return $bits
}
set history {}
foreach lookup [bus_bits lk_hist] update [bus_bits up_hist] { lappend history $lookup $update }
set half [expr {[llength $history] / 2}]
set middle {}
foreach name {lk_valid lk_fp_valid lk_fp lk_pc0 lk_pc1 scan_in core_clk rst_n scan_en
              rs_hit rs_skip rs_conf0 rs_conf1 rs_region0 rs_region1 rs_offset0 rs_offset1 rs_ready
              up_credit scan_out up_op up_region up_offset up_pc cfg_hist_len} {
  lappend middle {*}[bus_bits $name]
}
set order [concat [lrange $history 0 [expr {$half - 1}]] $middle [lrange $history $half end]]
set placed [llength $order]
set all_ports [llength [concat [all_inputs] [all_outputs]]]
if {$placed != $all_ports} { error "floorplan: pin order holds $placed of $all_ports ports" }

# Pins keep 0.1 um clear of the M5 strap pairs of the power grid (0.24 to
# 0.552 um in every 5.4 um), whose vias to the top rail also land on M3.
# A pin over a strap is a short that routing cannot mend.
set margin 2.0
set strap_start 0.24
set strap_end 0.552
set strap_pitch 5.4
set strap_clearance 0.1
set free {}
for {set left 0.0} {$left < $width} {set left [expr {$left + $strap_pitch}]} {
  set low [expr {max($margin, $left + $strap_end + $strap_clearance)}]
  set high [expr {min($width - $margin, $left + $strap_pitch + $strap_start - $strap_clearance)}]
  if {$high > $low} { lappend free [list $low $high] }
}
set free_length 0.0
foreach interval $free { set free_length [expr {$free_length + [lindex $interval 1] - [lindex $interval 0]}] }
set step [expr {$free_length / ($placed - 1)}]

proc pin_position {distance} {
  foreach interval $::free {
    lassign $interval low high
    if {$distance <= $high - $low} { return [expr {$low + $distance}] }
    set distance [expr {$distance - ($high - $low)}]
  }
  return [lindex $::free end 1]
}

set index 0
foreach name $order {
  set x [pin_position [expr {$index * $step}]]
  if {$index % 2 == 0} {
    set layer M3
    set x [expr {0.009 + round(($x - 0.009) / 0.036) * 0.036}]
    set size {0.018 0.216}
  } else {
    set layer M5
    set x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
    set size {0.024 0.216}
  }
  place_pin -pin_name $name -layer $layer -location "$x $height" -pin_size $size -force_to_die_boundary -placed_status
  incr index
}

# TAPS
# Rows stop two micrometres short of each macro. Endcaps and taps use the
# kit's tap cell, 25 um apart as in the kit's own flow.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2.0 -halo_width_y 2.0

report_design_area
write_db $env(RESULTS)/1_floorplan.odb
