# Clock trees and repair

source flow/common.tcl
read_corners {slow fast}
open_stage 9_place
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Route the clock trees on M4 and above
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

# Take the macros' clock pins off the register tree
# The macro views are typical-only and need their 55 ps of hold at every corner. Instead of delay cells on
# some 2,000 macro inputs, the macros hang on an early branch of the finished tree (see below).
set macro_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk rclk wclk}} {
            lappend macro_clocks [list $iterm [$iterm getNet]]
            $iterm disconnect
        }
    }
}
puts "cts: [llength $macro_clocks] macro clock pins held off the tree"

# Build the trees of clk behind the clock mux and of tck
# The trees are SLVT, which leaves room under the 380 ps insertion limit for the macros' lead (see below).
set tree_cells {-buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} -root_buf BUFx16f_ASAP7_75t_SL}
clock_tree_synthesis {*}$tree_cells -sink_clustering_size 20 -sink_clustering_max_diameter 40

# Build the tck tree again for the test access port alone
# The tree builder balances tck's own flops against the whole clk tree behind the clock mux, which only scan
# shift uses, and that puts them near 400 ps. Without that balance they sit near 150 ps, within the insertion
# limit, and the few shift paths between them and the scan flops get hold cells instead.
set test_net [[$block findBTerm tck] getNet]
clock_tree_synthesis {*}$tree_cells -clk_nets [list [$test_net getName]] -no_insertion_delay
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Arrival of a pin at one corner, early or late
proc arrival {pin corner which} {
    with_output_to_variable text { report_arrival -scene $corner -digits 1 $pin }
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {$which eq "early" ? $early : $late}]
    }
    return ""
}

# Give the macros a tree of their own, straight from the clock mux
# Hung on the mux output, the macros are clocked ahead of every register, and no clock gate can stop them.
set root_driver [$block findInst u_clock_mux.u_mux]
if {$root_driver eq "NULL"} {
    error "no clock mux cell u_clock_mux.u_mux"
}
set root_net [[$root_driver findITerm Y] getNet]
set root_box [$root_driver getBBox]
set macro_root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] macro_clock_root]
set macro_net [odb::dbNet_create $block macro_clock]
$macro_net setSigType CLOCK
[$macro_root findITerm A] connect $root_net
[$macro_root findITerm Y] connect $macro_net
$macro_root setLocation [$root_box xMin] [$root_box yMin]
$macro_root setPlacementStatus PLACED
foreach entry $macro_clocks {
    [lindex $entry 0] connect $macro_net
}
clock_tree_synthesis {*}$tree_cells -clk_nets [list [$macro_net getName]]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Earliest clock of the registers that drive a macro, early or late
proc launch_time {inst corner which} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
            lappend inputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    set earliest ""
    foreach start [get_fanin -to $inputs -startpoints_only] {
        if {![string match */CLK [get_full_name $start]]} continue
        set time [arrival $start $corner $which]
        if {$time ne "" && ($earliest eq "" || $time < $earliest)} {
            set earliest $time
        }
    }
    return $earliest
}

# Least lead of the macros' late clock over the registers' early or late one
proc least_lead {corner which} {
    global macro_clocks
    set least ""
    foreach entry $macro_clocks {
        set iterm [lindex $entry 0]
        set inst [$iterm getInst]
        set launch [launch_time $inst $corner $which]
        set clock [arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]] $corner late]
        if {$launch eq "" || $clock eq ""} {
            error "no clock arrival at [$inst getName]/[[$iterm getMTerm] getName] or its registers"
        }
        if {$least eq "" || $launch - $clock < $least} {
            set least [expr {$launch - $clock}]
        }
    }
    return $least
}

# Delay the register tree behind the mux until every macro leads by 45 ps at FF
# The macro view needs 55 ps of hold and 8 ps of uncertainty at every corner, and a lead made of buffer delay is
# shortest at FF, so it is sized there, between late arrivals. The derates take another 10 to 15 ps of it,
# which the registers' clock-to-output delay covers. Sign-off read 45.4 ps of hold slack at the macro inputs at
# FF with a lead of 66.4 ps (run s38), so 45 ps leaves over 20. Each buffer goes between the mux and the register
# tree, and takes, of the kit's buffers, the one that gives the least lead of 45 ps or more, or the most lead
# where none does. With BUFx4 alone and 50 ps, a third buffer took the lead from 49.0 to 66.4 ps and put 33 ps
# more insertion delay on every register at SS.
set lead 45.0
set delay_masters {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R
    BUFx12f_ASAP7_75t_R}
set delays 0
while {[set least [least_lead fast late]] < $lead} {
    if {$delays >= 12} {
        error "the macros lead by only $least ps at FF after $delays delay buffers"
    }
    set loads {}
    foreach iterm [$root_net getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $macro_root} {
            lappend loads $iterm
        }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $delay_masters 0]] \
        register_clock_delay_[incr delays]]
    set net [odb::dbNet_create $block register_clock_$delays]
    $net setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation [$root_box xMin] [$root_box yMin]
    $buffer setPlacementStatus PLACED
    set leads {}
    foreach name $delay_masters {
        $buffer swapMaster [[ord::get_db] findMaster $name]
        estimate_parasitics -placement
        lappend leads [list $name [least_lead fast late]]
    }
    set meeting [lmap entry [lsort -real -index 1 $leads] { expr {[lindex $entry 1] >= $lead ? $entry : [continue]} }]
    set pick [expr {[llength $meeting] ? [lindex $meeting 0] : [lindex [lsort -real -index 1 $leads] end]}]
    $buffer swapMaster [[ord::get_db] findMaster [lindex $pick 0]]
    estimate_parasitics -placement
    puts "cts: delay buffer $delays: [join [lmap entry $leads { format {%s %.1f} {*}$entry }] {, }] ps of lead at FF;\
        took [lindex $pick 0]"
}
detailed_placement
estimate_parasitics -placement
puts "cts: $delays delay buffers ahead of the register tree"

# Settings of a speed grade on the built trees
grade_step cts

# Report the macros' lead
foreach corner {slow fast} {
    puts [format "cts: at the %s corner the macros lead the registers that drive them by %.1f ps or more, %.1f from their early clock" \
        $corner [least_lead $corner late] [least_lead $corner early]]
}

# Insertion delay of every clk sink at SS
set earliest ""
set latest ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(SDF|DFF)} [$master getName]] && [$master getName] ni $macro_masters} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {CLK clk rclk wclk}} continue
        set late [arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slow late]
        if {$late eq ""} continue
        if {$earliest eq "" || $late < $earliest} { set earliest $late }
        if {$latest eq "" || $late > $latest} { set latest $late }
    }
}
puts [format "cts: clk insertion delay at the slow corner %.1f to %.1f ps" $earliest $latest]

source flow/scan_order.tcl

# Budget the ports against the built trees
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup at SS and hold at both corners
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5 -hold_missed_only
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_clock_skew > $reports/cts_skew.txt
report_clock_latency > $reports/cts_latency.txt
report_worst_slack -max -digits 1 > $reports/cts_wns.txt
report_worst_slack -min -digits 1 > $reports/cts_hold.txt
report_checks -path_delay max -sort_by_slack -group_path_count 5 -digits 1 > $reports/cts_setup.txt
report_checks -path_delay min -sort_by_slack -group_path_count 5 -digits 1 > $reports/cts_hold_paths.txt
puts "cts: worst setup slack [format %.1f [sta::worst_slack -max]] ps, worst hold slack [format %.1f [sta::worst_slack -min]] ps"

save_stage 10_cts
