# Clock trees and repair

source flow/common.tcl
read_corners {slow fast}
open_stage 9_place
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Route the clock trees on M5 and above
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
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -root_buf BUFx12_ASAP7_75t_L -sink_clustering_size 20 -sink_clustering_max_diameter 40
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Late arrival of a pin at one corner
proc late_arrival {pin {corner slow}} {
    with_output_to_variable text { report_arrival -scene $corner -digits 1 $pin }
    if {[regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        return $late
    }
    return ""
}

# Hang each macro on an early node of the tree, through a buffer of its own
# A lead of 90 ps at SS shrinks to about 50 ps at FF, which covers the macros' hold time there. The buffer keeps
# the macro's wire off the node, so that no register below it slows down. The first pass guesses the buffer
# and wire delay, and the second moves each macro by what it missed.
set lead 90.0
set macro_clock_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]

# Mean register latency from a sample of the registers
set sum 0.0
set count 0
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || $count >= 400} continue
    set late [late_arrival [get_pins [$inst getName]/CLK]]
    if {$late ne ""} {
        set sum [expr {$sum + $late}]
        incr count
    }
}
set register_latency [expr {$sum / max($count, 1)}]

# Tree nodes with their places and arrivals
set nodes {}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set late [late_arrival [get_pins [$inst getName]/Y]]
    if {$late ne ""} {
        set box [$inst getBBox]
        lappend nodes [list [[$inst findITerm Y] getNet] [$box xCenter] [$box yCenter] $late]
    }
}

# Nearest node whose arrival lies within 15 ps of the wanted one
proc nearest_node {x y wanted} {
    global nodes
    set best ""
    set best_distance 1e12
    foreach node $nodes {
        if {abs([lindex $node 3] - $wanted) > 15.0} continue
        set distance [expr {abs([lindex $node 1] - $x) + abs([lindex $node 2] - $y)}]
        if {$distance < $best_distance} {
            set best $node
            set best_distance $distance
        }
    }
    return $best
}

set buffers {}
set index 0
foreach entry $macro_clocks {
    set iterm [lindex $entry 0]
    set box [$iterm getBBox]
    set node [nearest_node [$box xCenter] [$box yCenter] [expr {$register_latency - $lead - 30.0}]]
    if {$node eq ""} {
        $iterm connect [lindex $entry 1]
        puts "cts: no early node for [[$iterm getInst] getName], left on the register tree"
        continue
    }
    set name "macro_clock_[incr index]"
    set buffer [odb::dbInst_create $block $macro_clock_buffer $name]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [lindex $node 0]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {([lindex $node 1] + [$box xCenter]) / 2}] [expr {([lindex $node 2] + [$box yCenter]) / 2}]
    $buffer setPlacementStatus PLACED
    lappend buffers [list $buffer $iterm [lindex $node 3]]
}
detailed_placement
estimate_parasitics -placement

# Second pass: move each buffer's input by the lead that its macro missed
foreach entry $buffers {
    lassign $entry buffer iterm node_late
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set missed [expr {$register_latency - $lead - [late_arrival $pin]}]
    if {abs($missed) < 10.0} continue
    set box [$buffer getBBox]
    set node [nearest_node [$box xCenter] [$box yCenter] [expr {$node_late + $missed}]]
    if {$node ne ""} {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect [lindex $node 0]
    }
}
estimate_parasitics -placement
foreach corner {slow fast} {
    set sum 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || $count >= 400} continue
        set late [late_arrival [get_pins [$inst getName]/CLK] $corner]
        if {$late ne ""} {
            set sum [expr {$sum + $late}]
            incr count
        }
    }
    set leads {}
    foreach entry $macro_clocks {
        set iterm [lindex $entry 0]
        set late [late_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $corner]
        if {$late ne ""} {
            lappend leads [expr {$sum / max($count, 1) - $late}]
        }
    }
    puts [format "cts: at the %s corner the macros lead the mean register by %.1f to %.1f ps" $corner \
        [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
}

# Budget the ports against the built trees
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup at SS and hold at both corners
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5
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
