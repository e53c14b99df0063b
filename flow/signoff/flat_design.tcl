# THE FLAT DESIGN
# The top with every partition copy, each level's parasitics and the top's
# constraints, in one session of one corner. Flat timing and the port
# arrival measurement source it.
# LIBRARIES OF ONE CORNER
# One corner a session, as sign-off times them: the kit's fast and slow
# Liberty differ in a few arcs, which a session with both drops.
source $env(TECH_TCL)
set_thread_count $env(THREADS)

foreach lib [set libs_[string tolower $env(CORNER)]] { read_liberty $lib }
foreach lib $memory_libs {
  if {[file rootname [file tail $lib]] in $env(MACROS)} { read_liberty $lib }
}
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $memory_lefs {
  if {[file rootname [file tail $lef]] in $env(MACROS)} { read_lef $lef }
}

# NETLISTS
# The hierarchy is kept, so that each partition copy takes its own SPEF.
foreach netlist $env(FLAT_NETLISTS) { read_verilog $netlist }
link_design -hier $env(FLAT_TOP)

# PARASITICS
# The kit has one set of extraction rules, so each level's SPEF serves both corners.
if {$env(FLAT_TOP_SPEF) ne ""} { read_spef $env(FLAT_TOP_SPEF) }
foreach instance $env(FLAT_PARTITIONS) {
  read_spef -path $instance $env(FLAT_PARTITION_SPEF)
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
set_propagated_clock [all_clocks]
