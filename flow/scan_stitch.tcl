# Scan chains by location

source flow/common.tcl
read_corners slow
open_stage 7_global_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16

# Place of each scan flop, spare flops left out
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
puts "scan: $total scan flops in $chain_count chains"

# A flop whose output feeds only flop data pins may be a synchronizer's first stage
proc feeds_only_flops {inst} {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D"
            && [regexp {DFF|SDF} [[[$iterm getInst] getMaster] getName]]} {
            incr loads
        } else {
            return 0
        }
    }
    return [expr {$loads > 0}]
}

# Net on an output pin, made if the pin has none
proc output_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan_[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return $net
}

# Cut the flops into stripes of equal count, one chain a stripe
# Each chain climbs its stripe's western half and comes back down the eastern half, so that it starts and ends
# at the bottom edge beside its own scan ports.
set report [open $build/scan_chains_placed.txt w]
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set test_mode [[$block findBTerm test_mode] getNet]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set stripe [lrange $flops $first $last]
    set half [expr {[llength $stripe] / 2}]
    set order [concat [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]] \
        [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]]

    # Move a synchronizer's first stage off the end of the chain
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [feeds_only_flops [lindex $order $end 0]]} {
        incr end -1
    }
    set order [concat [lrange $order 0 $end-1] [lrange $order $end+1 end] [list [lindex $order $end]]]

    # Stitch from scan_in through every flop
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port connect $net
    }
    set position 0
    foreach entry $order {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $net
        set net [output_net [$inst findITerm QN]]
        puts $report "$chain $position [$inst getName]"
        incr position
    }

    # Drive scan_out from the last flop through an AND with test_mode and a buffer, in place of its tie cell
    # The port then stays low in function, as the interface specifies, whatever the last flop holds. The port
    # buffer is put in here and kept from repair, because buffer_ports passes over an output that is constant in
    # function.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$port getNet]
    # Synthesis may have put a port buffer behind the tie cell: remove both
    foreach iterm [$out_net getITerms] {
        set driver [$iterm getInst]
        $iterm disconnect
        if {[string match BUF* [[$driver getMaster] getName]]} {
            set input_net [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            if {$input_net ne "NULL" && [llength [$input_net getITerms]] == 1} {
                set tie [[lindex [$input_net getITerms] 0] getInst]
                if {[string match TIE* [[$tie getMaster] getName]]} {
                    odb::dbInst_destroy $tie
                    odb::dbNet_destroy $input_net
                }
            }
        } elseif {[string match TIE* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
        }
    }
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $test_mode
    [$gate findITerm Y] connect $gated
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $out_net
    set box [[lindex $order end 0] getBBox]
    foreach cell [list $gate $buffer] {
        $cell setLocation [$box xMin] [$box yMin]
        $cell setPlacementStatus PLACED
        $cell setDoNotTouch 1
    }
    puts "scan: chain $chain has [llength $order] flops"
}
close $report

save_stage 8_stitch
