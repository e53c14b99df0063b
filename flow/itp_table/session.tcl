# LIBRARIES FOR THE SLOW AND FAST CORNERS
source $env(TECH_TCL)
set_thread_count $env(THREADS)

define_corners SS FF
foreach corner {SS FF} {
  foreach lib [set libs_[string tolower $corner]] {
    foreach flavour [concat $env(VT_FLAVOURS) $env(ECO_FLAVOURS)] {
      if {[string match "*_${flavour}VT_*" [file tail $lib]]} { read_liberty -corner $corner $lib }
    }
  }
  # The macro has a typical view only, so both corners read it.
  foreach lib $memory_libs {
    if {[file rootname [file tail $lib]] in $env(MACROS)} { read_liberty -corner $corner $lib }
  }
}

foreach flavour $env(ECO_FLAVOURS) { set_dont_use [get_lib_cells *_ASAP7_75t_$flavour] }

# HOLD REPAIR
# The full margin is kept for flat timing of the partition's own paths. Port
# paths get a small one, because the top times and repairs them with its own
# tree, so their minimum input delays (the SDC's, by group) are raised by the
# difference while the repair runs. The kit's delay cells, barred from other repairs, serve here:
# with buffers alone the repair stopped at its limit of about 3,000 cells
# with hold still failing.
proc repair_hold {margin port_margin} {
  set delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
  set long_cells {HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
  set inputs [delete_from_list [all_inputs] [get_ports core_clk]]
  set reference [at_mean_arrival core_clk]
  unset_dont_use $delay_cells
  # Inside paths first, with every delay cell, while the ports' minimum
  # delay holds their paths out of the repair.
  set_input_delay -min 500 {*}$reference $inputs
  repair_timing -hold -hold_margin $margin
  # Then the port paths from the SDC's minimum delays, with the two short
  # delay cells alone.
  set_dont_use $long_cells
  raise_min_input_delays [expr {$margin - $port_margin}]
  repair_timing -hold -hold_margin $margin
  set_dont_use $delay_cells
  read_sdc $::env(SDC_FILE)
}
