# Settings of the low-power derivative

# Pins and spares as in the compact design
source flow/grade_compact.tcl
rename grade_spares compact_spares

# Measures in use: clock gates from synthesis and LVT clock leaves
# A trial may name others: spares (the spare flops behind a gate of their own) and recover (power recovery on
# global routes) were each laid out and measured, and are not taken.
set ::lowpower_measures {gates tree}
if {[info exists ::env(LOWPOWER_MEASURES)]} {
    set ::lowpower_measures $::env(LOWPOWER_MEASURES)
}
puts "lowpower: measures $::lowpower_measures"

# Put the clock trees' leaf buffers on LVT
# An LVT buffer draws about a quarter less inside itself than its SLVT twin. A whole LVT tree put the mean
# arrival at the port registers 120 ps later and the latest register over 380 ps, so only the leaves change,
# every one alike, after the macros' lead is set.
proc grade_cts {} {
    if {"tree" ni $::lowpower_measures} return
    set swapped 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkbuf_leaf_* [$inst getName]]} continue
        set master [[$inst getMaster] getName]
        if {![regsub {_SL$} $master _L twin]} continue
        $inst swapMaster [[ord::get_db] findMaster $twin]
        incr swapped
    }
    estimate_parasitics -placement
    puts "lowpower: $swapped leaf buffers of the clock trees moved to LVT"
}

# Put the spare flops behind a gate of their own, shut in function and open in scan shift
# The gate's enable comes from a tie cell, so a metal-only fix that needs a spare flop moves it to a logic 1.
# Its test enable is scan_en, so that the tree builder and every timing check see the branch as a clock.
proc spare_gate {} {
    set block [ord::get_db_block]
    set mux [$block findInst u_clock_mux.u_mux]
    if {$mux eq "NULL"} {
        error "spares: no clock mux cell u_clock_mux.u_mux"
    }
    set box [$mux getBBox]
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster ICGx1_ASAP7_75t_R] clock_gate_spares]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] clock_gate_spares_tie]
    foreach inst [list $gate $tie] {
        $inst setLocation [$box xMin] [$box yMin]
        $inst setPlacementStatus PLACED
    }
    set enable [odb::dbNet_create $block clock_gate_spares_enable]
    [$tie findITerm L] connect $enable
    [$gate findITerm ENA] connect $enable
    [$gate findITerm SE] connect [[$block findBTerm scan_en] getNet]
    [$gate findITerm CLK] connect [[$mux findITerm Y] getNet]
    set net [odb::dbNet_create $block clock_spares]
    $net setSigType CLOCK
    [$gate findITerm GCLK] connect $net
    $tie setDoNotTouch 1
    $enable setDoNotTouch 1
    return $net
}

if {"spares" in $::lowpower_measures} {
    proc spare_clock {inst_name pin} {
        set block [ord::get_db_block]
        if {![info exists ::spare_clock_net]} {
            set ::spare_clock_net [spare_gate]
        }
        [[$block findInst $inst_name] findITerm $pin] connect $::spare_clock_net
        incr ::spare_clocked
    }
}

# Give the gates that synthesis made the test enable, which synthesis ties low
proc gate_test_enables {} {
    set block [ord::get_db_block]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set gates 0
    foreach inst [$block getInsts] {
        if {![string match {clockgate$_*} [$inst getName]]} continue
        set pin [$inst findITerm SE]
        $pin disconnect
        $pin connect $scan_enable
        incr gates
    }
    if {"gates" in $::lowpower_measures && $gates == 0} {
        error "lowpower: no clock gate of synthesis found"
    }
    puts "lowpower: $gates clock gates of synthesis take scan_en as their test enable"
}

proc grade_spares {} {
    gate_test_enables
    compact_spares
}

# Recover power on paths with slack after the setup repair on global routes
# The margin of 25 ps covers the spread between the flow's slack and the sign-off's. Port buffers and hold
# cells stay as they are, so that the views and the hold padding do not move.
proc grade_global_route {} {
    if {"recover" ni $::lowpower_measures} return
    set kept {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^(input|output|hold)\d+$} [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend kept $inst
        }
    }
    repair_timing -recover_power 100 -setup_margin 25
    foreach inst $kept {
        $inst setDoNotTouch 0
    }
    puts "lowpower: power recovered with [llength $kept] port buffers and hold cells kept"
}
