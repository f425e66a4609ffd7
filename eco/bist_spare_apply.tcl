# Spare pins rewired and the changed nets routed again, every cell and fill cell in place

source flow/common.tcl
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set reports $build/reports
file mkdir $reports $build/bist_spare

# Start the incremental global route
global_route -start_incremental

# Edits
set eco_touched [dict create]

proc eco_connect {inst_name pin net_name} {
    global block eco_touched
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "bist_spare: no cell $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "bist_spare: $inst_name has no pin $pin"
    }
    # A layout that marks its spares and their tie nets don't-touch keeps the marks on what the change takes
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set eco_touched [$old getName] $old
        set keep_old [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $keep_old
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
    }
    set keep_net [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $keep_net
    $inst setDoNotTouch $keep
    dict set eco_touched $net_name $net
}

set cells_before [llength [$block getInsts]]
source $::env(ECO_EDIT)
if {[llength [$block getInsts]] != $cells_before} {
    error "bist_spare: the edit changed the number of cells"
}

# Take the wires off every net whose pins changed, and route them again
set destroyed 0
dict for {name net} $eco_touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
    puts "bist_spare: net $name with [llength [$net getITerms]] pins routed again"
}
puts "bist_spare: [dict size $eco_touched] nets to route, $destroyed of them had wires"
set handle [open $build/bist_spare/nets_routed.txt w]
puts $handle [join [lsort [dict keys $eco_touched]] "\n"]
close $handle
global_route -end_incremental
detailed_route -output_drc $reports/bist_spare_drc.rpt -verbose 0
check_placement -verbose

save_stage $::env(ECO_TO)
