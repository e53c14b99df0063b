source $env(FLOW_DIR)/common/libraries.tcl
read_db $env(RESULTS)/3_scan.odb
source $env(FLOW_DIR)/common/timing.tcl
source $env(FLOW_DIR)/scan/stitch.tcl

# FIRST GLOBAL PLACEMENT
# The port registers go to their pins before the chains are stitched, so
# that the chains run along the pin edges and stay short when placement puts
# the registers there again.
global_placement -density $env(PLACE_DENSITY) -skip_io
source $env(FLOW_DIR)/common/port_registers.tcl
place_port_registers 2.0

# SCAN CHAINS
# The RTL joins each partition's four chains in pairs onto scan_in and
# scan_out 0 to 15. The top's core_clk flops are dealt by location into those
# sixteen chains, after the partitions, and its apb_clk flops form chain 16.
set block [ord::get_db_block]
set apb_names {}
foreach register [all_registers -clock apb_clk -cells] { dict set apb_names [get_full_name $register] 1 }
set core_flops {}
set apb_flops {}
foreach inst [scan_flops] {
  if {[dict exists $apb_names [string map {\\ {}} [$inst getName]]]} { lappend apb_flops $inst } else { lappend core_flops $inst }
}
set avoid_last {*_sync.stage\[0\]*}

# Chains that leave a partition nearer the south are given the flops nearer
# the south, so that each segment starts close to its partition.
set chains {}
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set start {0 0}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set start [inst_centre [$iterm getInst]] }
  }
  lappend chains [list $chain $net {*}$start]
}
set chains [lsort -real -index 3 $chains]
set core_flops [lsort -command {apply {{a b} {
  expr {[lindex [inst_centre $a] 1] - [lindex [inst_centre $b] 1]}
}}} $core_flops]
set per_chain [expr {int(ceil([llength $core_flops] / 16.0))}]
set index 0
foreach entry $chains {
  lassign $entry chain net x y
  set segment [lrange $core_flops [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
  scan_connect_net $net "scan_out\[$chain\]" [scan_order $segment [list $x $y] $avoid_last]
  incr index
}
scan_connect "scan_in\[16\]" "scan_out\[16\]" [scan_order $apb_flops [port_centre "scan_in\[16\]"] $avoid_last]

set check_floorplanning 1
source $env(FLOW_DIR)/common/checks.tcl
write_db $env(RESULTS)/4_global_place.odb
write_def $env(RESULTS)/4_global_place.def
write_verilog $env(RESULTS)/4_global_place.v
