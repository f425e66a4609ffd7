# Late setup paths of one layout stage

source flow/common.tcl
read_corners slow
open_stage $::env(CLASS_STAGE)
if {[info exists ::env(CLASS_SPEF)]} {
    read_spef $::env(CLASS_SPEF)
} elseif {[info exists ::env(CLASS_GLOBAL_ROUTE)]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
if {[info exists ::env(CLASS_PROPAGATED)]} {
    set ::clock_tree_built 1
    read_flow_sdc
    set_propagated_clock [all_clocks]
}

# Write one line an endpoint: slack, start, end, cells on the path, data arrival and launch clock arrival
set limit [expr {[info exists ::env(CLASS_SLACK_PS)] ? $::env(CLASS_SLACK_PS) : 0.0}]
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit \
    -sort_by_slack]
set out [open $::env(CLASS_OUT) w]
puts $out "slack_ps,start,end,cells,arrival_ps,launch_ps"
foreach end $ends {
    set points [get_property $end points]
    set first [lindex $points 0]
    set last [lindex $points end]
    set cells [expr {([llength $points] - 1) / 2}]
    puts $out [format "%.1f,%s,%s,%d,%.1f,%.1f" [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] $cells \
        [get_property $last arrival] [get_property $first arrival]]
}
close $out
puts "path_classes: [llength $ends] endpoints at or below $limit ps in $::env(CLASS_OUT)"
