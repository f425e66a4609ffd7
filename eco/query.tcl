# Query of a routed database for an ECO

source flow/common.tcl
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Minimal JSON writers
proc json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
proc json_array {args} {
    return "\[[join $args ,]\]"
}
proc json_object {args} {
    set parts {}
    foreach {key value} $args {
        lappend parts "[json_string $key]:$value"
    }
    return "\{[join $parts ,]\}"
}

# Centre of a cell in um
proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc json_point {point} {
    return [json_array {*}[lmap value $point { format %.3f $value }]]
}

# One cell: master, place and the net on each pin
proc describe {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        lappend pins [[$iterm getMTerm] getName] [json_string [$net getName]]
    }
    return [json_object master [json_string [[$inst getMaster] getName]] \
        at [json_point [centre $inst]] status [json_string [$inst getPlacementStatus]] \
        pins [json_object {*}$pins]]
}

# One net: its driver and its loads
proc net_summary {net} {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[$iterm isOutputSignal]} {
            set driver $name
            set at [centre [$iterm getInst]]
        } else {
            lappend loads [json_string $name]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set driver [$bterm getName]
            set at {0 0}
        } else {
            lappend loads [json_string [$bterm getName]]
        }
    }
    if {$driver eq ""} {
        error "query: net [$net getName] has no driver"
    }
    return [json_object driver [json_string $driver] at [json_point $at] \
        loads [json_array {*}$loads]]
}

# Named cells
set cells {}
foreach name $::env(ECO_CELLS) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "query: the database has no cell $name"
    }
    lappend cells $name [describe $inst]
}

# Named nets
set nets {}
foreach name $::env(ECO_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "query: the database has no net $name"
    }
    lappend nets $name [net_summary $net]
}

# Nets behind buffers and inverters from each named source pin, with their polarity
set trees {}
foreach source $::env(ECO_TREES) {
    lassign [split $source /] inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set bterm [$block findBTerm $source]
        if {$bterm eq "NULL"} {
            error "query: no pin or port $source"
        }
        set start [$bterm getNet]
    } else {
        set start [[$inst findITerm $pin_name] getNet]
    }
    set queue [list [list $start 0]]
    set found {}
    set seen [dict create]
    while {[llength $queue] > 0} {
        set queue [lassign $queue entry]
        lassign $entry net inverted
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        lappend found [json_object net [json_string [$net getName]] inverted $inverted \
            summary [net_summary $net]]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {![regexp {^(BUF|INV|HB)} $master -> kind]} continue
            foreach out [$load getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend queue [list [$out getNet] [expr {$kind eq "INV" ? !$inverted : $inverted}]]
                }
            }
        }
    }
    lappend trees $source [json_array {*}$found]
}

# Clock leaves: each net that drives clock pins of flops, with its driver's place and sink count
set leaves {}
foreach net [$block getNets] {
    if {![string match clknet_leaf_* [$net getName]]} continue
    set sinks 0
    set at ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set at [centre [$iterm getInst]]
        } else {
            incr sinks
        }
    }
    lappend leaves [$net getName] [json_object at [json_point $at] sinks $sinks]
}

# Flops of the scan chains
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    lappend flops [$inst getName] [describe $inst]
}

set handle [open $::env(ECO_QUERY_OUT) w]
puts $handle [json_object dbu $dbu cells [json_object {*}$cells] nets [json_object {*}$nets] trees [json_object {*}$trees] \
    leaves [json_object {*}$leaves] flops [json_object {*}$flops]]
close $handle
puts "query: [expr {[llength $cells] / 2}] cells, [expr {[llength $nets] / 2}] nets, [expr {[llength $trees] / 2}] trees, [expr {[llength $leaves] / 2}]\
    clock leaves and [expr {[llength $flops] / 2}] scan flops written to $::env(ECO_QUERY_OUT)"
