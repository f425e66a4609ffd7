# Constraints of one mode with the port budgets resolved

source flow/common.tcl
read_corners slow
read_db $build/13_final.odb
read_spef $build/final/ebe.spef
set ::clock_tree_built 1
foreach file $::env(FLOW_MODE_SDC) {
    read_sdc $file
}
set_propagated_clock [all_clocks]

# Write the constraints as the timer holds them
# The budgets count from the mean clock arrival of this layout, so the written delays hold for it alone.
write_sdc -no_timestamp $::env(FLOW_SDC_OUT)
puts "constraints: wrote $::env(FLOW_SDC_OUT) from $::env(FLOW_MODE_SDC)"

# Note the mean clk arrival at SS that the budgets count from, the arrival at the reference register
if {[info exists ::env(FLOW_ARRIVAL_OUT)]} {
    set text [read [open $::env(FLOW_SDC_OUT)]]
    if {![regexp {(?n)set_input_delay \S+ -clock \[get_clocks \{clk\}\] .*?-reference_pin \[get_pins \{([^\}]+)\}\]} $text -> pin]} {
        error "constraints: no reference pin of clk in $::env(FLOW_SDC_OUT)"
    }
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    set handle [open $::env(FLOW_ARRIVAL_OUT) w]
    puts $handle [format %.1f $arrival]
    close $handle
    puts [format "constraints: mean clk arrival at SS %.1f ps, at %s" $arrival $pin]
}
