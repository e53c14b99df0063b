source $env(FLOW_DIR)/common/libraries.tcl
read_db $env(RESULTS)/3_scan.odb
source $env(FLOW_DIR)/common/timing.tcl
source $env(FLOW_DIR)/scan/stitch.tcl
source $env(FLOW_DIR)/common/port_rows.tcl

# PORT REGISTERS
# Twelve rows hold the 1,200 or so port cells at about three quarters full.
place_port_registers_in_rows {core_clk scan_en} 12 0.4

# FIRST GLOBAL PLACEMENT
global_placement -density $env(PLACE_DENSITY) -skip_io

# SCAN CHAINS
# The flops are dealt into vertical strips of equal count, one chain a strip
# from west to east, so that chains stay short and balanced.
set chains $env(SCAN_CHAINS)
set flops [lsort -command {apply {{a b} {
  expr {[lindex [inst_centre $a] 0] - [lindex [inst_centre $b] 0]}
}}} [scan_flops]]
set per_chain [expr {int(ceil([llength $flops] / double($chains)))}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set order [scan_order $strip [port_centre "scan_in\[$chain\]"] {}]
  scan_connect "scan_in\[$chain\]" "scan_out\[$chain\]" $order
}

set check_floorplanning 1
source $env(FLOW_DIR)/common/checks.tcl
write_db $env(RESULTS)/4_global_place.odb
write_def $env(RESULTS)/4_global_place.def
write_verilog $env(RESULTS)/4_global_place.v
