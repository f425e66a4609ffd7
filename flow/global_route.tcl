# Global routing and repair

source flow/common.tcl
read_corners {slow fast}
open_stage 10_cts
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]

# Signals on M2 to M7, clocks from M4; M8 and M9 carry power only
set_routing_layers -signal M2-M7 -clock M4-M7

# Leave room on the crowded lower layers
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2

# Route globally and repair on the routes
set reports $build/reports
file mkdir $reports
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 0
grade_step global_route
repair_timing -hold -hold_margin 5 -hold_missed_only
detailed_placement
global_route -end_incremental
check_placement -verbose

# Reports on the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/global_route_wns.txt
report_worst_slack -min -digits 1 > $reports/global_route_hold.txt
report_checks -path_delay max -sort_by_slack -group_path_count 5 -digits 1 > $reports/global_route_setup.txt
report_checks -path_delay min -sort_by_slack -group_path_count 5 -digits 1 > $reports/global_route_hold_paths.txt
puts "global_route: worst setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

write_guides $reports/11_global_route.guide

save_stage 11_global_route
