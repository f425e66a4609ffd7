# Global and detailed routing

source flow/common.tcl
read_corners {slow fast}
open_stage 10_cts
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Signals on M2 to M7, clocks from M4; M8 and M9 carry power only
set_routing_layers -signal M2-M7 -clock M4-M7

# Leave room on the crowded lower layers
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2

# Route globally and repair on the routes
global_route -congestion_report_file $build/reports/congestion.rpt
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "route: after global routing, worst setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

# Fill and route in detail
# Each threshold flavour needs fillers of its own implant
set fillers {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 0
check_placement

save_stage 11_route
