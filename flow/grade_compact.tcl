# Settings of the compact derivative

# Put the pins where release 1.4 has them, moved onto the compact outline in their order
proc grade_pins {} {
    source $::build/pin_places.tcl
}

# Spare cells, fixed before global placement
# The cells are don't-touch, so that no repair step resizes or removes them and the scan clean-up keeps the
# unloaded buffers. The flops' clock pins go on the register tree's root net, the clock mux's output, so that
# the tree builder balances them with the other registers.
proc spare_cell {name master x y orient} {
    set block [ord::get_db_block]
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "spares: no master $master"
    }
    set inst [odb::dbInst_create $block $cell $name]
    $inst setOrient [dict get {N R0 FS MX} $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend ::spare_cells $inst
    incr ::spare_count
}

proc spare_connect {inst_name pin net_name} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        lappend ::spare_nets $net
        incr ::spare_tie_nets
    }
    [[$block findInst $inst_name] findITerm $pin] connect $net
}

proc spare_clock {inst_name pin} {
    set block [ord::get_db_block]
    set mux [$block findInst u_clock_mux.u_mux]
    if {$mux eq "NULL"} {
        error "spares: no clock mux cell u_clock_mux.u_mux"
    }
    [[$block findInst $inst_name] findITerm $pin] connect [[$mux findITerm Y] getNet]
    incr ::spare_clocked
}

proc grade_spares {} {
    set ::spare_count 0
    set ::spare_tie_nets 0
    set ::spare_clocked 0
    set ::spare_cells {}
    set ::spare_nets {}
    source $::build/spares.tcl
    global_connect

    # Mark cells and tie nets once they are connected, since a don't-touch cell takes no new connection
    foreach object [concat $::spare_cells $::spare_nets] {
        $object setDoNotTouch 1
    }
    puts "spares: $::spare_count spares fixed, $::spare_tie_nets tie nets, $::spare_clocked flops on the register tree's root"
}
