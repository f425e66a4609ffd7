# Clock insertion delay at the slow corner

source flow/common.tcl
read_corners slow
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set limit $::env(CHECK_LATENCY_PS)
set clock_name clk

# Constraints with the built tree
set ::clock_tree_built 1
foreach file $::env(CHECK_SDC) {
    read_sdc $file
}
set_propagated_clock [all_clocks]
puts "clock_latency: [$block getName] from $::env(CHECK_DB), [llength [all_registers -clock_pins]] clock pins"

# Extract a routed layout, estimate a placed one
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    puts "clock_latency: extracting the routed layout"
    # Hand the extraction to the timer at once, which otherwise times the clock without its wires
    if {[catch {extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules} message]} {
        puts "clock_latency: FAIL extraction refused the layout: $message"
        exit 1
    }
} else {
    puts "clock_latency: estimating wires from placement"
    set_wire_values
    estimate_parasitics -placement
}

# Sinks: register clock pins and every macro clock pin
# A macro's write clock does not clock a register in its view, so the macro pins are taken from the layout.
set pins {}
foreach pin [all_registers -clock_pins] {
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {![[$inst getMaster] isBlock]} {
        lappend pins [list [get_full_name $pin] 0]
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk rclk wclk}} {
            lappend pins [list "[$inst getName]/[[$iterm getMTerm] getName]" 1]
        }
    }
}

# Late rising arrival at every sink of the core clock
# The arrival counts from the clk port, with the late derates of the constraints. Every sink of clk takes
# the rising edge, and the clock gates belong to the tree, not to its sinks. Registers on tck alone are left
# out, and a macro pin must be on clk.
set sinks {}
set unclocked {}
foreach entry $pins {
    lassign $entry name macro
    set pin [get_pins $name]
    set clocks [lmap clock [get_property $pin clocks] { get_full_name $clock }]
    if {!$macro && $clock_name ni $clocks} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$clock_name ni $clocks || $arrival eq "" || $arrival > 1e9} {
        lappend unclocked $name
    } else {
        lappend sinks [list $name $arrival $macro]
    }
}

set failed 0
if {[llength $unclocked] > 0} {
    puts "clock_latency: FAIL [llength $unclocked] sinks without an arrival of $clock_name: [lrange $unclocked 0 9]"
    incr failed
}

# Range over the registers and over the macros
set registers [lsearch -all -inline -index 2 $sinks 0]
set macros [lsearch -all -inline -index 2 $sinks 1]
foreach {group entries} [list "register clock pins" $registers "macro clock pins" $macros] {
    if {[llength $entries] == 0} {
        puts "clock_latency: FAIL no $group among the sinks"
        incr failed
        continue
    }
    set sorted [lsort -real -index 1 $entries]
    puts [format "clock_latency: %d %s, insertion delay %.1f to %.1f ps, latest %s" [llength $entries] $group \
        [lindex $sorted 0 1] [lindex $sorted end 1] [lindex $sorted end 0]]
}

# Judge every sink against the limit
set late {}
foreach entry $sinks {
    if {[lindex $entry 1] > $limit} {
        lappend late $entry
    }
}
set late [lsort -real -decreasing -index 1 $late]
foreach entry [lrange $late 0 9] {
    puts [format "clock_latency: over %s ps: %s at %.1f ps" $limit [lindex $entry 0] [lindex $entry 1]]
}
if {[llength $sinks] == 0} {
    puts "clock_latency: FAIL no sink of $clock_name found"
    exit 1
}
set worst [lindex [lsort -real -decreasing -index 1 $sinks] 0]
if {[llength $late] > 0} {
    puts [format "clock_latency: FAIL %d of %d sinks over %s ps" [llength $late] [llength $sinks] $limit]
    incr failed
}
if {$failed > 0} {
    puts [format "clock_latency: FAIL insertion delay of %s, worst %.1f ps" $clock_name [lindex $worst 1]]
    exit 1
}
puts [format "clock_latency: PASS %d sinks of %s, macros included, within %s ps at SS, worst %.1f ps" \
    [llength $sinks] $clock_name $limit [lindex $worst 1]]
exit 0
