# Scan chains in the order of the clock tree's leaves

# Neighbours on one leaf buffer share a clock edge, so their direct QN-to-SI paths need no hold cells. Each
# chain keeps its flops and its last flop, which is no synchronizer's first stage; the flops of one leaf follow
# each other, and the leaves come in the order in which placement stitched them.
set block [ord::get_db_block]

# Clock leaf of a flop: the cell that drives its clock pin
proc clock_leaf {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    return [$net getName]
}

# Net on an output pin, made if the pin has none
proc scan_output_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan_[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return $net
}

# Read the chains as placement stitched them
set chains [dict create]
set handle [open $build/scan_chains_placed.txt r]
while {[gets $handle line] >= 0} {
    lassign $line chain position name
    dict lappend chains $chain $name
}
close $handle

set crossings_before 0
set crossings_after 0
set report [open $build/scan_chains.txt w]
dict for {chain names} $chains {
    set insts [lmap name $names { $block findInst $name }]
    if {"NULL" in $insts} {
        error "scan_order: chain $chain names a flop that the layout lacks"
    }
    set last [lindex $insts end]
    set body [lrange $insts 0 end-1]

    # Group by leaf, each group at the mean place of its flops in the old order
    set groups [dict create]
    set index 0
    foreach inst $body {
        dict lappend groups [clock_leaf $inst] [list $index $inst]
        incr index
    }
    set ranked {}
    dict for {leaf members} $groups {
        set sum 0
        foreach member $members {
            incr sum [lindex $member 0]
        }
        lappend ranked [list [expr {double($sum) / [llength $members]}] [lmap member $members { lindex $member 1 }]]
    }
    set order {}
    foreach group [lsort -real -index 0 $ranked] {
        lappend order {*}[lindex $group 1]
    }
    lappend order $last

    # Count the leaf changes along the chain
    for {set i 1} {$i < [llength $insts]} {incr i} {
        if {[clock_leaf [lindex $insts $i]] ne [clock_leaf [lindex $insts $i-1]]} { incr crossings_before }
        if {[clock_leaf [lindex $order $i]] ne [clock_leaf [lindex $order $i-1]]} { incr crossings_after }
    }

    # Stitch again from scan_in
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set position 0
    foreach inst $order {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $net
        set net [scan_output_net [$inst findITerm QN]]
        puts $report "$chain $position [$inst getName]"
        incr position
    }
}
close $report

# Remove buffers that served only the old scan inputs
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|HB)} $master] || [$inst isDoNotTouch]} continue
        set output [$inst findITerm Y]
        if {$output eq "NULL"} continue
        set net [$output getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr removed
        set found 1
    }
}
puts "scan_order: [dict size $chains] chains stitched by clock leaf, $crossings_before leaf changes before and\
    $crossings_after after, $removed unloaded buffers removed"
