# LAYOUT PICTURE
# Reads a DEF that the flow wrote and saves a PNG. Settings come from the
# environment: TECH_TCL, MACROS, BOX_LEFS, PICTURE_DEF, PICTURE_PNG and
# PICTURE_RESOLUTION (um a pixel).
source $env(TECH_TCL)
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $memory_lefs {
  if {[file rootname [file tail $lef]] in $env(MACROS)} { read_lef $lef }
}
foreach lef $env(BOX_LEFS) { read_lef $lef }
read_def $env(PICTURE_DEF)

set options [list {Nets/Power false} {Nets/Ground false}]
set display {}
foreach option $options { lappend display -display_option $option }
save_image -resolution $env(PICTURE_RESOLUTION) {*}$display $env(PICTURE_PNG)
