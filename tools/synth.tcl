# Synthesis of one level at the slow corner. Settings come from tools.mk
# through the environment: DESIGN, RTL_LIST, SDC_FILE, RESULTS, REPORTS,
# TECH_TCL, THREADS, VT_FLAVOURS, BLACK_BOXES, BOX_LIBS, BOX_LEFS.

source $env(TECH_TCL)
set_thread_count $env(THREADS)

# LIBRARIES
set flavour_libs {}
foreach lib $libs_ss {
  foreach flavour $env(VT_FLAVOURS) {
    if {[string match "*_${flavour}VT_*" [file tail $lib]]} { lappend flavour_libs $lib }
  }
}
read_liberty $flavour_libs
read_liberty [lsearch -all -inline $memory_libs *fakeram7_128x64.lib]
foreach lib $env(BOX_LIBS) { read_liberty $lib }
read_lef $tech_lef
read_lef $cell_lefs
read_lef [lsearch -all -inline $memory_lefs *fakeram7_128x64.lef]
foreach lef $env(BOX_LEFS) { read_lef $lef }

# Route-hungry small cells stay out, as in the kit's own flow. Flops without a
# scan twin stay out so that the scan swap finds one for every register.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL*}

# SOURCES
set sources {}
set list [open $env(RTL_LIST)]
foreach line [split [read $list] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
  lappend sources $line
}
close $list
set box_options {}
foreach box $env(BLACK_BOXES) { lappend box_options -blackbox $box }
read_rtl -top $env(DESIGN) {*}$box_options {*}$sources

# REGISTERS
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# BUILD
read_sdc -read_dir /opt/signoff $env(SDC_FILE)
synthesize -stages $env(RESULTS)/synth_stages

# REPORTS
report_results > $env(REPORTS)/synth_results.txt
report_cell_usage -flat > $env(REPORTS)/synth_cells.txt
report_design_area > $env(REPORTS)/synth_area.txt
report_estimate > $env(REPORTS)/synth_estimate.txt
report_checks -path_count 5 > $env(REPORTS)/synth_paths.txt
write_netlist $env(RESULTS)/synth.v
