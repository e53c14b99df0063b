source $env(ECO_DIR)/session.tcl
read_db $env(RESULTS)/2_place.odb
set nets [read_names changed_nets.txt]
set routed [route_nets $nets $env(REPORTS)/route_drc.rpt]
puts "eco: $routed nets routed again"
write_db $env(RESULTS)/3_route.odb
