# CONSTRAINTS AND WIRE MODEL
read_sdc $env(SDC_FILE)
source $platform_dir/setRC.tcl
set_routing_layers -signal $env(ROUTING_LAYERS) -clock $env(CLOCK_LAYERS)

# Repair takes the cells that synthesis takes: the kit's small route-hungry
# cells and its hold buffers stay out, or long wires get strings of them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
