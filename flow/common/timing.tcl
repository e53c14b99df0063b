# CONSTRAINTS AND WIRE MODEL
read_sdc $env(SDC_FILE)
source $platform_dir/setRC.tcl
set_routing_layers -signal $env(ROUTING_LAYERS) -clock $env(CLOCK_LAYERS)

# Repair takes the cells that synthesis takes: the kit's small route-hungry
# cells and its hold buffers stay out, or long wires get strings of them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# MINIMUM INPUT DELAYS RAISED FOR A REPAIR
# A repair that keeps a smaller hold margin on port paths than inside raises
# each input's minimum delay by the difference while it runs. The partition's
# SDC publishes its minimum delays by group in ::min_input_delay; an SDC
# without that table gives every input 0 ps.
proc raise_min_input_delays {extra} {
  set reference [at_mean_arrival core_clk]
  if {[info exists ::min_input_delay]} {
    foreach {ports delay} $::min_input_delay {
      set_input_delay -min [expr {$delay + $extra}] {*}$reference [get_ports $ports]
    }
  } else {
    set_input_delay -min $extra {*}$reference [delete_from_list [all_inputs] [get_ports core_clk]]
  }
}
