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

# Note the clk arrivals that the port budgets rest on
# The budgets count from the mean clk arrival at the port registers, which the sign-off helper gives. The
# resolved constraints name one register as -reference_pin instead, whose arrival the timer takes late-derated.
if {[info exists ::env(FLOW_ARRIVAL_OUT)]} {
    set text [read [open $::env(FLOW_SDC_OUT)]]
    if {![regexp {(?n)set_input_delay \S+ -clock \[get_clocks \{clk\}\] .*?-reference_pin \[get_pins \{([^\}]+)\}\]} $text -> pin]} {
        error "constraints: no reference pin of clk in $::env(FLOW_SDC_OUT)"
    }
    set mean [mean_clock_arrival clk]
    set late [get_property [get_pins $pin] arrival_max_rise]
    unset_timing_derate
    set plain [get_property [get_pins $pin] arrival_max_rise]
    set handle [open $::env(FLOW_ARRIVAL_OUT) w]
    puts $handle [format "mean_ps %.1f" $mean]
    puts $handle "reference_pin $pin"
    puts $handle [format "reference_late_ps %.1f" $late]
    puts $handle [format "reference_plain_ps %.1f" $plain]
    close $handle
    puts [format "constraints: mean clk arrival at the port registers at SS %.1f ps; reference %s %.1f ps late-derated, %.1f ps plain" \
        $mean $pin $late $plain]
}
