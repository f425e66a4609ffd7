# Post-route ECO

source flow/common.tcl
# Corners timed in this session: SS and FF together for setup and limits, or FF alone for hold, as sign-off
# times each corner in a session of its own. With both loaded, FF hold read up to 9 ps better than with FF alone.
set corners [expr {[info exists ::env(FLOW_ECO_CORNERS)] ? $::env(FLOW_ECO_CORNERS) : {slow fast}}]
read_corners $corners
set mode $::env(FLOW_ECO_MODE)
read_db $build/$::env(FLOW_ECO_FROM).odb
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports $build/eco
set setup_margin $::env(FLOW_ECO_SETUP_MARGIN)
set hold_margin $::env(FLOW_ECO_HOLD_MARGIN)

# Extract the routed wires and time both corners
proc time_routed {label} {
    global platform build mode corners
    set spef $build/eco/${mode}_[join $corners _]_$label.spef
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    if {[llength $corners] > 1} {
        foreach corner $corners {
            read_spef -corner $corner $spef
        }
    } else {
        read_spef $spef
    }
    # A corner not loaded counts as met
    set found [dict create setup_slow Inf setup_fast Inf hold_slow Inf hold_fast Inf]
    foreach corner $corners {
        set scene [expr {[llength $corners] > 1 ? [list -scene $corner] : {}}]
        dict set found setup_$corner [sta::worst_slack -max {*}$scene]
        dict set found hold_$corner [sta::worst_slack -min {*}$scene]
    }
    dict set found slew [sta::max_slew_violation_count]
    dict set found capacitance [sta::max_capacitance_violation_count]
    dict set found fanout [sta::max_fanout_violation_count]
    set shown [dict map {key value} $found {
        expr {$value == Inf ? "(not timed)" : [format %.1f $value]}
    }]
    puts [format "eco: %s mode (%s), %s: setup %s ps at SS and %s at FF, hold %s ps at SS and %s at FF,\
        %d slew, %d capacitance and %d fanout violations" $mode [join $corners " and "] $label \
        [dict get $shown setup_slow] [dict get $shown setup_fast] \
        [dict get $shown hold_slow] [dict get $shown hold_fast] \
        [dict get $found slew] [dict get $found capacitance] [dict get $found fanout]]
    return $found
}

set before [time_routed before]
set setup_miss [expr {min([dict get $before setup_slow], [dict get $before setup_fast]) < $setup_margin}]
set hold_miss [expr {min([dict get $before hold_slow], [dict get $before hold_fast]) < $hold_margin}]
set limit_miss [expr {[dict get $before slew] + [dict get $before capacitance] + [dict get $before fanout] > 0}]

if {!$setup_miss && !$hold_miss && !$limit_miss} {
    puts "eco: $mode mode ([join $corners " and "]): no setup, hold, slew, capacitance or fanout miss against\
        margins of $setup_margin ps setup and $hold_margin ps hold; nothing changed"
} else {
    # Note each cell's master, so that new and resized cells can be told apart
    remove_fillers
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }

    # Repair by sizing and buffering alone
    global_route -start_incremental
    if {$limit_miss} {
        repair_design
    }
    if {$setup_miss} {
        repair_timing -setup -setup_margin $setup_margin -sequence {size buffer vt_swap}
    }
    if {$hold_miss} {
        repair_timing -hold -hold_margin $hold_margin -hold_missed_only
    }

    # Hold every unchanged cell where it is while the new and resized ones are legalized
    set changed {}
    set added 0
    set resized 0
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![dict exists $masters $name]} {
            incr added
            lappend changed $inst
        } elseif {[dict get $masters $name] ne $master} {
            incr resized
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set removed 0
    dict for {name master} $masters {
        if {[$block findInst $name] eq "NULL"} {
            incr removed
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Take the wires off every net whose pins changed or moved, and route them again
    set touched [dict create]
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set touched [$net getName] $net
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/eco_${mode}_[join $corners _]_drc.rpt -verbose 0
    filler_placement $filler_masters
    global_connect
    check_placement -verbose

    set after [time_routed after]
    puts "eco: $mode mode ([join $corners " and "]): $added cells added, $resized resized, $removed removed,\
        [dict size $touched] nets routed again"
    set tag ${mode}_[join $corners _]
    report_checks -path_delay min -sort_by_slack -group_path_count 5 -digits 1 > $reports/eco_${tag}_hold.txt
    report_checks -path_delay max -sort_by_slack -group_path_count 5 -digits 1 > $reports/eco_${tag}_setup.txt
}

save_stage $::env(FLOW_ECO_TO)
