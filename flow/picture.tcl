# LAYOUT PICTURE
# Reads a DEF that the flow wrote and saves a PNG. Settings come from the
# environment: TECH_TCL, MACROS, BOX_LEFS, PICTURE_DEF, PICTURE_PNG,
# PICTURE_RESOLUTION (um a pixel) and PICTURE_CONGESTION.
source $env(TECH_TCL)
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $memory_lefs {
  if {[file rootname [file tail $lef]] in $env(MACROS)} { read_lef $lef }
}
foreach lef $env(BOX_LEFS) { read_lef $lef }
read_def $env(PICTURE_DEF)

set options [list {Nets/Power false} {Nets/Ground false}]
# The congestion map needs a global route in this session, so the placed
# DEF is routed again here with the flow's layers and derate.
if {[info exists env(PICTURE_CONGESTION)] && $env(PICTURE_CONGESTION) ne ""} {
  source $platform_dir/openRoad/make_tracks.tcl
  set_routing_layers -signal $env(ROUTING_LAYERS)
  set_global_routing_layer_adjustment $env(ROUTING_LAYERS) 0.25
  global_route -allow_congestion
  lappend options [list "Heat Maps/Routing Congestion" true]
}
set display {}
foreach option $options { lappend display -display_option $option }
save_image -resolution $env(PICTURE_RESOLUTION) {*}$display $env(PICTURE_PNG)
