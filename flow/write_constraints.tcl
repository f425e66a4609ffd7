# Constraints of one mode with the port budgets resolved

source flow/common.tcl
read_corners slow
read_db $build/13_final.odb
set ::clock_tree_built 1
foreach file $::env(FLOW_MODE_SDC) {
    read_sdc $file
}
set_propagated_clock [all_clocks]

# Write the constraints as the timer holds them
# The budgets count from the mean clock arrival of this layout, so the written delays hold for it alone.
write_sdc -no_timestamp $::env(FLOW_SDC_OUT)
puts "constraints: wrote $::env(FLOW_SDC_OUT) from $::env(FLOW_MODE_SDC)"
