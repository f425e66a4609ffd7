# Final database, netlist, parasitics and summary

source flow/common.tcl
read_corners {slow fast}
open_stage 12_eco
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $build/reports
set final $build/final
file mkdir $final

# Give M8 and M9 the extraction rules' resistance
# The platform leaves them at none, which stops the supply analysis of the straps.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Placement, macros and supplies
set illegal [catch {check_placement -verbose} message]
if {$illegal} {
    puts "final: check_placement failed: $message"
}
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend floating "$net grid: $message"
    }
}

# Nets left without wires
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
set wiring [check_wiring]

# Router violations left in the routed database
set drc_file $reports/final_drc.rpt
if {[catch {drt::check_drc -output_file $drc_file} message]} {
    puts "final: the router's checker did not run: $message"
    set drc -1
} else {
    set text [expr {[file exists $drc_file] ? [read [open $drc_file]] : ""}]
    set drc [regexp -all {violation type:} $text]
}

# Write the database and DEF ahead of extraction, which drops the router's patches
save_stage 13_final
write_verilog $final/ebe.v
write_sdc -map_hpins $final/ebe_func.sdc

# Extract and time each corner on the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/ebe.spef
foreach corner {slow fast} {
    read_spef -corner $corner $final/ebe.spef
}
# Worst slack of one kind at one corner, over every path group
proc worst {corner kind} {
    with_output_to_variable text {
        report_checks -path_delay $kind -scene $corner -group_path_count 1 -digits 1
    }
    set least ""
    foreach {match value} [regexp -all -inline {(-?[0-9.]+)\s+slack \(} $text] {
        if {$least eq "" || $value < $least} {
            set least $value
        }
    }
    return $least
}
set slacks [dict create]
foreach corner {slow fast} {
    dict set slacks $corner setup [worst $corner max]
    dict set slacks $corner hold [worst $corner min]
    report_checks -path_delay max -scene $corner -sort_by_slack -group_path_count 5 -digits 1 \
        > $reports/final_setup_$corner.txt
    report_checks -path_delay min -scene $corner -sort_by_slack -group_path_count 5 -digits 1 \
        > $reports/final_hold_$corner.txt
    puts [format "final: %s corner, worst setup %.1f ps, worst hold %.1f ps" $corner \
        [dict get $slacks $corner setup] [dict get $slacks $corner hold]]
}
with_output_to_variable text { report_tns -max -digits 1 }
regexp {([-0-9.]+)\s*$} [string trim $text] -> setup_tns
with_output_to_variable text { report_tns -min -digits 1 }
regexp {([-0-9.]+)\s*$} [string trim $text] -> hold_tns
puts "final: total negative slack $setup_tns ps setup, $hold_tns ps hold"
report_design_area > $reports/final_area.txt
report_cell_usage > $reports/final_cells.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt

# Summary for the flow check
set handle [open $reports/route_summary.json w]
puts $handle "\{"
puts $handle "  \"router_violations\": $drc,"
puts $handle "  \"wiring_faults\": $wiring,"
puts $handle "  \"unrouted_nets\": [llength $unrouted],"
puts $handle "  \"floating_supply_pins\": [llength $floating],"
puts $handle "  \"illegal_placement\": $illegal,"
set entries {}
foreach corner {slow fast} {
    lappend entries [format "\"%s\": \{\"setup_ps\": %.1f, \"hold_ps\": %.1f\}" $corner \
        [dict get $slacks $corner setup] [dict get $slacks $corner hold]]
}
puts $handle "  \"setup_tns_ps\": $setup_tns,"
puts $handle "  \"hold_tns_ps\": $hold_tns,"
puts $handle "  \"corners\": \{[join $entries {, }]\}"
puts $handle "\}"
close $handle
puts "final: $drc router violations, $wiring wiring faults, [llength $unrouted] unrouted nets,\
    [llength $floating] floating supply pins, placement [expr {$illegal ? {illegal} : {legal}}]"
