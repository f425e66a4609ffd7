# Scan flop swap

source flow/common.tcl
read_corners slow
open_stage 5_grid

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Follow a clock net back through gates and buffers to the clock mux or a port
# The mux is the cell named u_clock_mux or the first cell that reads the clk port.
proc clock_source {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            return "port [$bterm getName]"
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return "undriven"
        }
        set inst [$driver getInst]
        if {[string match {u_clock_mux[./]*} [$inst getName]]} {
            return "mux"
        }
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {[$iterm isInputSignal] && $input ne "NULL" && "clk" in [lmap port [$input getBTerms] { $port getName }]} {
                return "mux"
            }
        }
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return "cell [$inst getName]"
        }
        set net [$input getNet]
    }
    return "too deep"
}

# Swap each flop of the core clock for its scan twin
# The test access port's flops run on tck alone and its asynchronously cleared ones have no scan twin, so
# both stay off the chains.
set swapped 0
set kept {}
set report [open $build/scan_swap.txt w]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive vt]} {
        if {[regexp {^DFF} $master]} {
            lappend kept [list [$inst getName] "$master has no scan twin"]
        }
        continue
    }
    set source [clock_source [[$inst findITerm CLK] getNet]]
    if {$source ne "mux"} {
        lappend kept [list [$inst getName] "clocked from $source"]
        continue
    }

    set name [$inst getName]
    set twin [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
foreach entry $kept {
    puts $report "kept [lindex $entry 0]: [lindex $entry 1]"
}
close $report
puts "scan: $swapped flops swapped, [llength $kept] kept off the chains (scan_swap.txt)"
grade_step spares

save_stage 6_scan
