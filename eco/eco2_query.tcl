# Arrival and slack at SS of the drivers of named nets

source flow/common.tcl
read_corners slow
read_db $::env(ECO_DB)
read_flow_sdc
read_spef $::env(ECO_SPEF)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set handle [open $::env(ECO_QUERY_OUT) w]
foreach name $::env(ECO_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "query: the database has no net $name"
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    if {$driver eq ""} {
        error "query: net $name has no driver"
    }
    set pin [get_pins $driver]
    puts $handle [format "%s %s %.1f %.1f" $name $driver [get_property $pin arrival_max] [get_property $pin slack_max]]
}
close $handle
puts "query: arrival and slack of [llength $::env(ECO_NETS)] nets written to $::env(ECO_QUERY_OUT)"
