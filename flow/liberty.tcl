# Liberty view of one corner

# One corner a session: with several loaded, a view takes the slow corner's clock-to-output delays.
source flow/common.tcl
set corner $::env(FLOW_CORNER)
read_corners $corner
read_db $build/13_final.odb
set_wire_values

# Constraints without the driving cells, which would count into every arc of the view
set ::clock_tree_built 1
read_sdc $::env(FLOW_VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $build/final/ebe.spef

write_timing_model -library_name ebe_$corner -cell_name ebe $build/views/ebe_$corner.lib
puts "liberty: wrote $build/views/ebe_$corner.lib at the $corner corner"
