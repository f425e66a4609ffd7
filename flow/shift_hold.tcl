# Hold repair in scan shift

# The flow's own constraints time function alone. In scan shift every register runs on tck through the clock
# mux, so the few paths from the test access port into the core, which are bounded crossings in function,
# become hold paths between the early tck tree and the core tree behind the mux.
source flow/common.tcl
read_corners {slow fast}
open_stage 10_cts
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair hold at both corners, with room for the routes to come
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
puts "shift_hold: worst hold slack before [format %.1f [sta::worst_slack -min]] ps"
repair_timing -hold -hold_margin 10 -hold_missed_only
detailed_placement

# Keep the new hold cells, and the port buffers that drive them, from the later repairs in function
# There these paths are bounded crossings or reset inputs with hold unchecked, so a setup repair would take the
# cells out again, and the port buffer with them.
set kept 0
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    $inst setDoNotTouch 1
    incr kept
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
    set net [$input getNet]
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match input* [$driver getName]]} {
            $driver setDoNotTouch 1
        }
    }
}
puts "shift_hold: $kept hold cells kept from later repairs"
check_placement -verbose
estimate_parasitics -placement
report_checks -path_delay min -sort_by_slack -group_path_count 5 -digits 1 > $build/reports/shift_hold_paths.txt
puts "shift_hold: worst hold slack after [format %.1f [sta::worst_slack -min]] ps"

save_stage 10_cts
