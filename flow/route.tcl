# Fill and detailed routing

source flow/common.tcl
read_corners slow
open_stage 11_global_route
set_routing_layers -signal M2-M7 -clock M4-M7

# Fill every row before the wires go in
filler_placement $filler_masters
global_connect
check_placement -verbose

# Route in detail along the global routes
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 0

save_stage 12_route
