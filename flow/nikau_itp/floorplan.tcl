source $env(FLOW_DIR)/common/libraries.tcl

# DESIGN
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $env(BOX_LEFS) { read_lef $lef }
read_verilog $env(RESULTS)/synth.v
link_design $env(DESIGN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270
proc snap {value step} { return [expr {round($value / $step) * $step}] }

# SIZES
# The die is frozen at 394.2 by 338.04 um. All eight partitions share one
# abstract. A 12 um strip between the columns takes the south pins and
# carries their nets up to the hub, so that none of them has to climb over a
# partition on M7; the strip is a channel between partitions, so the
# specification's 12 um bounds it. Each partition keeps one empty row inside
# its own outline at its north and south edges, so partitions may stand at
# the top's core edge, two rows inside the die. In the west column facing
# partitions keep 9.18 um and T5 and T6 meet back to back with one row pair
# between them, and the hub takes the rest. In the east column the backs of
# T3 and T4 keep 2.16 um, because their corner at the strip is where the
# strip's nets climb to M7: with one row pair there the router was left
# with 101 violations in that corner alone. The T2-T3 channel takes what the
# east column leaves beside its three partitions, that gap and the band. The
# implementation plan (Hub and outline) derives each figure.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { set partition [$inst getMaster] }
}
set partition_width [expr {[$partition getWidth] / double($dbu)}]
set partition_height [expr {[$partition getHeight] / double($dbu)}]
set width_goal 394.2
set height 338.04
set edge 2.16
set edge_y [expr {2 * $row_height}]
set back_west [expr {2 * $row_height}]
set back_east 2.16
set channel_west 9.18
set strip 12.0
set band 46.98
set half [expr {$height / 2}]
set channel_east [snap [expr {$half - $edge_y - 3 * $partition_height - $back_east - $band}] $row_height]
# A channel holds two 2 um halos and at least 13 rows for the column nets'
# repeaters and the scan links' hold cells, and stays within 12 um.
foreach channel [list $channel_west $channel_east] {
  if {$channel < 4.0 + 13 * $row_height - 1e-6 || $channel > 12.0} {
    error "floorplan: a channel of [format %.2f $channel] um beside partitions [format %.2f $partition_height] um high"
  }
}

# The notch is an exact quarter, so the east column (three partitions and the
# band) is half the die's height, and the hub takes what the west column has
# left beside its five partitions.
set west_x $edge
# The east column's edge is rounded down to 0.432 um, so the strip never
# exceeds 12 um. The sites (0.054), M3 (0.036) and M5 (0.048) all divide that
# step, so the east partitions' pins lie on the top's tracks as the west
# ones at 2.16 um do. Off the M5 grid the router can't reach them.
set east_x [expr {floor(($edge + $partition_width + $strip) / 0.432 + 1e-6) * 0.432}]
set width [snap [expr {$east_x + $partition_width + $edge}] $site_width]
if {abs($width - $width_goal) > 1e-6} { error "floorplan: die width $width um, frozen at $width_goal" }
set hub [expr {$height - 2 * $edge_y - 5 * $partition_height - 2 * $channel_west - $back_west}]
set notch_x [expr {$east_x - $strip / 2}]
puts "floorplan: die $width x $height um, notch above $half um east of $notch_x um, hub $partition_width x [format %.2f $hub] um,\
  channels [format %.2f $channel_west] um west and [format %.2f $channel_east] um east"

# The rows stop two rows short of the notch, whose edge rail the grid
# can't reach. They also stop two rows short of the south and north edges,
# because a rail centred on the die's edge puts half its width, and the
# grid's vias onto it, outside the die.
set core_half [expr {$half - 2 * $row_height}]
set core_low $edge_y
set core_high [expr {$height - $edge_y}]
initialize_floorplan -site asap7sc7p5t \
  -die_area "0 0 $width 0 $width $half $notch_x $half $notch_x $height 0 $height" \
  -core_area "0 $core_low $width $core_low $width $core_half $notch_x $core_half $notch_x $core_high 0 $core_high"
source $platform_dir/openRoad/make_tracks.tcl
source $env(FLOW_DIR)/common/timing.tcl

# PARTITIONS
# West column from the south: T0, T1, hub, T5, T6, T7. East column: T2, T3,
# T4, band. R0 puts the pins on the north edge and MX on the south edge, so
# T0/T1, T2/T3 and T6/T7 face across their channels, T5 faces the hub and T4
# the band.
set y0 $edge_y
set y1 [expr {$y0 + $partition_height + $channel_west}]
set y5 [expr {$y1 + $partition_height + $hub}]
set y6 [expr {$y5 + $partition_height + $back_west}]
set y7 [expr {$y6 + $partition_height + $channel_west}]
set y3 [expr {$y0 + $partition_height + $channel_east}]
set y4 [expr {$y3 + $partition_height + $back_east}]
set slots [list \
  u_table0 $west_x $y0 R0  u_table1 $west_x $y1 MX \
  u_table2 $east_x $y0 R0  u_table3 $east_x $y3 MX  u_table4 $east_x $y4 R0 \
  u_table5 $west_x $y5 MX  u_table6 $west_x $y6 R0  u_table7 $west_x $y7 MX]
foreach {name x y orientation} $slots {
  place_macro -macro_name $name -location "[snap $x $site_width] [snap $y $row_height]" -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
}
proc box_of {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
}
set hub_box [list $west_x [expr {$y1 + $partition_height}] [expr {$west_x + $partition_width}] $y5]
set band_box [list $east_x [expr {$y4 + $partition_height}] [expr {$east_x + $partition_width}] $half]
puts "floorplan: hub [join $hub_box { }], band [join $band_box { }]"

# Channels and the strip take only buffers, so that the top's logic sits in
# the hub and the band.
set partition_top [expr {$partition_width + $west_x}]
foreach region [list \
  [list $partition_top 0 $east_x $y0] \
  [list 0 [expr {$y0 + $partition_height}] $width $y1] \
  [list $notch_x [expr {$y4 - $back_east}] $east_x $y4] \
  [list $partition_top [expr {$y6 - $back_west}] $notch_x $y6] \
  [list 0 [expr {$y6 + $partition_height}] $notch_x $y7] \
  [list $partition_top [expr {$y7 + $partition_height}] $notch_x $height] \
  [list $partition_top 0 $east_x [lindex $hub_box 1]] \
  [list $partition_top $y5 $notch_x $height] \
  [list 0 0 $edge $height] \
  [list [expr {$east_x + $partition_width}] 0 $width $half]] {
  create_blockage -region $region -soft
}

# The rows in the gaps between a partition's back and another's, and
# between a partition and the die's east or west edge, lie inside the
# partitions' grid halo, so no strap
# reaches them and their rails are fed from the ends alone. A few buffers
# there dropped 9% of the supply, so those rows are cut away.
proc cut_rows {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }] x0 y0 x1 y1
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $y0 || [$box yMax] > $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
    set site [$row getSite]
    set step [$row getSpacing]
    set name [$row getName]
    set orientation [$row getOrient]
    set left_sites [expr {max(0, ($x0 - [$box xMin]) / $step)}]
    set right_x [expr {[$box xMin] + (($x1 - [$box xMin] + $step - 1) / $step) * $step}]
    set right_sites [expr {max(0, ([$box xMax] - $right_x) / $step)}]
    set xmin [$box xMin]
    set ymin [$box yMin]
    odb::dbRow_destroy $row
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_left $site $xmin $ymin $orientation HORIZONTAL $left_sites $step
    }
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_right $site $right_x $ymin $orientation HORIZONTAL $right_sites $step
    }
  }
}
foreach region [list \
  [list 0 0 $partition_top $y0] \
  [list $east_x 0 $width $y0] \
  [list $east_x [expr {$y4 - $back_east}] $width $y4] \
  [list 0 [expr {$y6 - $back_west}] $partition_top $y6] \
  [list 0 [expr {$y7 + $partition_height}] $partition_top $height]] {
  cut_rows {*}$region
}
foreach {name x y orientation} $slots {
  set box [box_of $name]
  if {$x < $partition_top} {
    cut_rows 0 [lindex $box 1] $edge [lindex $box 3]
  } else {
    cut_rows [lindex $box 2] [lindex $box 1] $width [lindex $box 3]
  }
}

# PINS
# Fetch and prediction pins lie on the hub's west edge, on M4 and M6.
# Retire, APB, resets, clocks and test pins lie on the south edge around the
# strip between the columns, on M5 and M7.
set buses [dict create]
foreach port [concat [all_inputs] [all_outputs]] {
  set port_name [get_full_name $port]
  regexp {^([^\[]+)(\[([0-9]+)\])?$} $port_name -> base - bit
  dict lappend buses $base [list [expr {$bit eq "" ? 0 : $bit}] $port_name]
}
proc bus_bits {pattern} {
  set bits {}
  foreach base [lsort [dict keys $::buses $pattern]] {
    foreach pair [lsort -integer -index 0 [dict get $::buses $base]] { lappend bits [lindex $pair 1] }
  }
  return $bits
}
set west_pins [concat [bus_bits pred_*] [bus_bits fetch_*]]
set south_pins {}
foreach pattern {retire_* apb_* core_clk apb_clk core_rst_n apb_rst_n test_mode scan_*} {
  foreach name [bus_bits $pattern] {
    if {$name ni $south_pins} { lappend south_pins $name }
  }
}
set placed [expr {[llength $west_pins] + [llength $south_pins]}]
set all_ports [llength [concat [all_inputs] [all_outputs]]]
if {$placed != $all_ports} { error "floorplan: pin plan holds $placed of $all_ports ports" }

# Each pin takes the free track nearest its even share of the edge. Tracks
# under the power grid's straps are not free: the M5, M6 and M7 straps, which
# repeat every 10.8 um, reach the die's edge and would short the pins there.
# The bands are the strap pairs of the grid stage, whose offsets are strap
# centres, widened by the wide-metal spacing of 0.072 um and half a pin.
# The grid counts its offsets from the core's corner, so the M6 bands start
# at the core's lowest row.
set strap_bands {M5 {5.556 6.036} M6 {0.28 1.13} M7 {0.84 2.30}}
set strap_origin [dict create M5 0 M6 $core_low M7 0]
set track_grid {M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064} M7 {0.016 0.064}}
set used_tracks {}
proc free_track {layer want} {
  global strap_bands strap_origin track_grid used_tracks
  lassign [dict get $track_grid $layer] offset pitch
  set first [expr {round(($want - $offset) / $pitch)}]
  for {set step 0} {$step < 1000} {incr step} {
    foreach index [list [expr {$first + $step}] [expr {$first - $step}]] {
      set position [expr {$offset + $index * $pitch}]
      if {[dict exists $used_tracks "$layer $index"]} continue
      if {[dict exists $strap_bands $layer]} {
        lassign [dict get $strap_bands $layer] low high
        set phase [expr {fmod($position - [dict get $strap_origin $layer], 10.8)}]
        if {$phase >= $low && $phase <= $high} continue
      }
      dict set used_tracks "$layer $index" 1
      return $position
    }
  }
  error "floorplan: no free $layer track near $want"
}

set low [expr {[lindex $hub_box 1] + 1.0}]
set step [expr {([lindex $hub_box 3] - 1.0 - $low) / ([llength $west_pins] - 1)}]
set index 0
foreach name $west_pins {
  set y [expr {$low + $index * $step}]
  if {$index % 2 == 0} {
    place_pin -pin_name $name -layer M4 -location "0 [free_track M4 $y]" -pin_size {0.216 0.024} -force_to_die_boundary -placed_status
  } else {
    place_pin -pin_name $name -layer M6 -location "0 [free_track M6 $y]" -pin_size {0.216 0.032} -force_to_die_boundary -placed_status
  }
  incr index
}

set centre [expr {$west_x + $partition_width + $strip / 2}]
set step [expr {($strip - 1.0) / ([llength $south_pins] - 1)}]
set low [expr {$centre - $step * ([llength $south_pins] - 1) / 2}]
set index 0
foreach name $south_pins {
  set x [expr {$low + $index * $step}]
  if {$index % 2 == 0} {
    place_pin -pin_name $name -layer M5 -location "[free_track M5 $x] 0" -pin_size {0.024 0.216} -force_to_die_boundary -placed_status
  } else {
    place_pin -pin_name $name -layer M7 -location "[free_track M7 $x] 0" -pin_size {0.032 0.216} -force_to_die_boundary -placed_status
  }
  incr index
}

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 -halo_width_y 1.08

report_design_area
write_db $env(RESULTS)/1_floorplan.odb
