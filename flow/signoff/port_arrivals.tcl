# EARLIEST ARRIVAL AT EACH PARTITION INPUT, AND EACH COPY'S CLOCK REFERENCE
# Loads the flat design of one corner and one mode, then writes, one line a
# pin, the arrival report of every partition input pin named in
# ARRIVAL_PINS and of every rising-edge register clock pin inside the copies
# named in FLAT_PARTITIONS. Macros and clock gates are no sinks of the tree
# and are left out, as the port budgets' reference leaves them out.
# scripts/port_arrivals.py parses the lines and computes the figures.
source [file join [file dirname [info script]] flat_design.tcl]

set out [open $env(ARRIVAL_OUT) w]
proc arrival_line {out kind name {timed ""}} {
  if {$timed eq ""} { set timed $name }
  if {[catch {with_output_to_variable text [list report_arrival -digits 3 $timed]} message]} {
    puts $out "$kind $name ERROR [string map {"\n" " "} $message]"
  } else {
    puts $out "$kind $name REPORT [string map {"\n" " | "} [string trim $text]]"
  }
}

# Register clock pins, by copy.
set copies $env(FLAT_PARTITIONS)
foreach pin [all_registers -rise_clock [get_clocks core_clk] -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {[get_property $cell is_macro]} continue
  if {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $output }]} continue
  set name [get_full_name $pin]
  set copy [lindex [split $name /] 0]
  if {$copy ni $copies} continue
  arrival_line $out CLOCK $name
}

# Partition input pins, as listed. The timer can't name a copy's pin whose
# inner net has the port's name and is read from more than one place
# (seen on scan_en): the driver of the pin's outer net stands in,
# which leaves out the last wire and so reads a little early.
set list [open $env(ARRIVAL_PINS)]
foreach name [split [string trim [read $list]] "\n"] {
  if {![catch {with_output_to_variable text [list report_arrival -digits 3 $name]}]} {
    puts $out "INPUT $name REPORT [string map {"\n" " | "} [string trim $text]]"
    continue
  }
  set drivers {}
  foreach net [get_nets -of_objects [get_pins $name]] {
    foreach pin [get_pins -of_objects $net -filter "direction == output"] {
      if {![get_property $pin is_hierarchical]} { lappend drivers $pin }
    }
  }
  if {[llength $drivers] != 1} {
    puts $out "INPUT $name ERROR [llength $drivers] drivers"
    continue
  }
  arrival_line $out DRIVEN $name [get_full_name [lindex $drivers 0]]
}
close $list
puts $out "END"
close $out
