# Netlist change, placement and routing of an ECO on a routed database

source flow/common.tcl
read_corners slow
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-M7 -clock M4-M7
set reports $build/reports
file mkdir $reports

# Take out the fill and start the incremental global route
remove_fillers
global_route -start_incremental

# Edits
set eco_cells {}
set eco_touched [dict create]

proc eco_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

proc eco_cell {name master x y} {
    global block dbu eco_cells
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "eco: no master $master"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "eco: a cell $name is already there"
    }
    set inst [odb::dbInst_create $block $cell $name]
    set left [expr {round($x * $dbu - [$cell getWidth] / 2.0)}]
    set bottom [expr {round($y * $dbu - [$cell getHeight] / 2.0)}]
    $inst setLocation $left $bottom
    $inst setOrient R0
    $inst setPlacementStatus PLACED
    lappend eco_cells $inst
    return $inst
}

proc eco_connect {inst_name pin net_name} {
    global block eco_touched
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco: no cell $inst_name"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set eco_touched [$old getName] $old
        $iterm disconnect
    }
    set net [eco_net $net_name]
    $iterm connect $net
    dict set eco_touched $net_name $net
}

# Remove a cell, and a net that it leaves without pins
proc eco_remove {inst_name} {
    global block eco_touched
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco: no cell $inst_name"
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        lappend nets $net
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            dict unset eco_touched [$net getName]
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            puts "eco: net [$net getName] of removed cell $inst_name left without pins, removed"
            odb::dbNet_destroy $net
        } else {
            dict set eco_touched [$net getName] $net
        }
    }
    puts "eco: removed $inst_name"
}

source $::env(ECO_EDIT)
global_connect

# Legalize the new cells into free sites, every other cell held where it is
set locked {}
set wanted [dict create]
foreach inst $eco_cells {
    dict set wanted [$inst getName] [$inst getLocation]
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $wanted [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set moved_total 0.0
foreach inst $eco_cells {
    lassign [dict get $wanted [$inst getName]] x0 y0
    lassign [$inst getLocation] x1 y1
    set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    set moved_total [expr {$moved_total + $distance}]
    puts [format "eco: placed %s (%s) at %.3f %.3f um, %.2f um from its target" [$inst getName] \
        [[$inst getMaster] getName] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] $distance]
}
puts [format "eco: %d new cells legalized, %.1f um from their targets in all, every other cell locked" \
    [llength $eco_cells] $moved_total]

# Take the wires off every net whose pins changed, and route them again
foreach inst $eco_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set eco_touched [$net getName] $net
    }
}
set destroyed 0
dict for {name net} $eco_touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco: [dict size $eco_touched] nets to route, $destroyed of them had wires"
set handle [open $build/eco/nets_routed.txt w]
puts $handle [join [lsort [dict keys $eco_touched]] "\n"]
close $handle
global_route -end_incremental
detailed_route -output_drc $reports/eco_edit_drc.rpt -verbose 0

# Fill again and check
filler_placement $filler_masters
global_connect
check_placement -verbose

save_stage $::env(ECO_TO)
