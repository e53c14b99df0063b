# REPAIR ON THE ROUTED DESIGN
# laypnr's routed repair extracts, repairs, routes the changed nets again and
# takes back a round that loses. Port paths keep the smaller hold margin of
# the flow's own hold repair, so their minimum input delay is raised by the
# difference while the repair runs.
proc repair_routed {hold_margin port_margin extract_args} {
  set inputs [delete_from_list [all_inputs] [get_ports core_clk]]
  set_input_delay -min [expr {$hold_margin - $port_margin}] {*}[at_mean_arrival core_clk] $inputs
  repair_routed_timing -hold_margin $hold_margin -extract_args $extract_args
  read_sdc $::env(SDC_FILE)
}
