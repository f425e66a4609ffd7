# Spare cells into a routed database

source flow/common.tcl
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set reports $build/reports
file mkdir $reports

# Start the incremental global route, which takes the new nets
global_route -start_incremental

# Edits
set removed 0
set spares {}
set tie_nets [dict create]

proc spare_remove_fill {name} {
    global block removed
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "spare: no fill cell $name"
    }
    if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
        error "spare: $name is [[$inst getMaster] getName], not fill"
    }
    odb::dbInst_destroy $inst
    incr removed
}

# A row of orientation FS takes cells mirrored about the x axis
proc spare_cell {name master x y orient} {
    global block spares
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "spare: no master $master"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "spare: a cell $name is already there"
    }
    set inst [odb::dbInst_create $block $cell $name]
    $inst setOrient [dict get {N R0 FS MX} $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend spares $inst
}

proc spare_connect {inst_name pin net_name} {
    global block tie_nets
    set inst [$block findInst $inst_name]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
    }
    [$inst findITerm $pin] connect $net
    dict set tie_nets $net_name $net
}

source $::env(SPARE_EDIT)
global_connect
if {[llength $spares] != $::env(SPARE_COUNT)} {
    error "spare: [llength $spares] spares made, $::env(SPARE_COUNT) planned"
}
puts "spare: $removed fill cells taken out, [llength $spares] spares placed, [dict size $tie_nets] tie nets"

# Fill the rest of the freed sites again
set before [llength [$block getInsts]]
filler_placement -prefix SPAREFILL_ $filler_masters
puts "spare: [expr {[llength [$block getInsts]] - $before}] fill cells put into the sites left beside the spares"
check_placement -verbose

# Route the tie nets
set handle [open $build/spare/nets_routed.txt w]
puts $handle [join [lsort [dict keys $tie_nets]] "\n"]
close $handle
global_route -end_incremental
detailed_route -output_drc $reports/spare_drc.rpt -verbose 0

save_stage $::env(SPARE_TO)
