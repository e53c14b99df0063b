# LIBRARIES FOR ONE CORNER
source $env(TECH_TCL)
set_thread_count $env(THREADS)

set corner [expr {[info exists env(CORNER)] ? $env(CORNER) : "SS"}]
foreach lib [set libs_[string tolower $corner]] {
  foreach flavour [concat $env(VT_FLAVOURS) [expr {[info exists env(ECO_FLAVOURS)] ? $env(ECO_FLAVOURS) : ""}]] {
    if {[string match "*_${flavour}VT_*" [file tail $lib]]} { read_liberty $lib }
  }
}
foreach lib $memory_libs {
  if {[file rootname [file tail $lib]] in $env(MACROS)} { read_liberty $lib }
}
foreach lib $env(BOX_LIBS) { read_liberty $lib }
