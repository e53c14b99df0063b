# CONSTRAINTS AND WIRE MODEL
read_sdc $env(SDC_FILE)
source $platform_dir/setRC.tcl
set_routing_layers -signal $env(ROUTING_LAYERS) -clock $env(CLOCK_LAYERS)
