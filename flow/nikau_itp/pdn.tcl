source $env(FLOW_DIR)/common/libraries.tcl
read_db $env(RESULTS)/1_floorplan.odb
source $env(FLOW_DIR)/common/timing.tcl

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails feed the hub, band and channel rows. M5 and M6 straps carry them up
# to M7, whose straps also drop onto the partitions' M6 pins. M8 and M9 form
# the mesh, with the supply pins on M9. The M5 straps start half a pitch in,
# because the vias from the rails beside the die's west edge broke the
# end-of-line rules of the M4 pins there. Straps of 1.6 um on M8 and M9 need
# 1.0 um between them over a run of 1.8 um or more.
#
# The mesh carries the partitions' 20 mW each as well as the top's own
# power. At a 21.6 um pitch it dropped 4.8% at the partitions' pins, and at
# 10.8 um it still took half of the 2.0% that remained. M8 and M9 now
# repeat every 5.4 um, which leaves 1.2 um between pairs. The top routes no
# signal above M7, so those layers serve the supplies alone.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 5.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 1.2
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 and V8 arrays break the kit's cut spacing, so both
# connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITION GRID
# The M7 straps cross each partition's M6 supply pins and connect to them.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells itp_table \
  -orient {R0 MX MY R180} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

pdngen

# STRAPS OVER THE SOUTH PARTITIONS
# T0 and T2 stand on the south edge, furthest from the assumed VSS bumps,
# whose first row lies at 50 um. With the core grid's M7 straps alone T0's
# VSS pins dropped 2.07% of the supply at release 1.1, and 2.04% with the
# partitions' delay cells gone (limit 2%). The top routes almost nothing
# over those two partitions on M7, so each M7 strap of the grid over them is
# copied 2.7, 5.4 and 8.1 um further east, within the partition, with the
# grid's own vias onto the partition's M6 pins and up to the M8 mesh. They
# are drawn here, so that placement, the tree and the router work on the
# grid that sign-off judges.
proc copy_straps {inst_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [[$block findInst $inst_name] getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y0 [expr {[$box yMin] + round(0.27 * $dbu)}]
  set y1 [expr {[$box yMax] - round(0.54 * $dbu)}]
  set copies 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
      set straps {}
      set vias {}
      foreach shape [$swire getWires] {
        if {[$shape isVia]} {
          lassign [$shape getViaXY] vx vy
          if {$vy > $y0 && $vy < $y1 && $vx > $x0 && $vx < $x1} { lappend vias $shape }
        } elseif {[[$shape getTechLayer] getName] eq "M7" && [$shape yMin] < $y0 + round(2.0 * $dbu)
                  && [$shape yMax] > $y1 && [$shape xMin] > $x0 && [$shape xMax] < $x1} {
          lappend straps $shape
        }
      }
      foreach strap $straps {
        set centre [expr {([$strap xMin] + [$strap xMax]) / 2}]
        set own {}
        foreach via $vias {
          lassign [$via getViaXY] vx vy
          if {$vx == $centre && [$via getBlockVia] ne "NULL"} { lappend own [list [$via getBlockVia] $vy] }
        }
        foreach step {2.7 5.4 8.1} {
          set shift [expr {round($step * $dbu)}]
          if {[$strap xMax] + $shift >= $x1} continue
          odb::dbSBox_create $swire [$strap getTechLayer] [expr {[$strap xMin] + $shift}] \
            [expr {max($y0, [$strap yMin])}] [expr {[$strap xMax] + $shift}] $y1 STRIPE
          foreach pair $own {
            lassign $pair via vy
            odb::dbSBox_create $swire $via [expr {$centre + $shift}] $vy STRIPE
          }
          incr copies
        }
      }
    }
  }
  puts "pdn: $copies M7 straps added over $inst_name"
}
foreach name {u_table0 u_table2} { copy_straps $name }

check_power_grid -net VDD
check_power_grid -net VSS
write_db $env(RESULTS)/2_pdn.odb
