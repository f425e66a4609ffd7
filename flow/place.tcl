# Detailed placement and repair

source flow/common.tcl
read_corners slow
open_stage 8_stitch
set_dont_use $dont_use_cells

# Buffer the ports and repair slew, load and fanout
# scan_en gets its own buffer tree here, as it fans out to every scan flop.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
grade_step design

# Legalize, then repair setup
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring
check_placement -verbose

# Reports at the slow corner
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_worst_slack -max -digits 1 > $reports/place_wns.txt
report_tns -digits 1 > $reports/place_tns.txt
report_checks -path_delay max -sort_by_slack -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $reports/place_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_design_area > $reports/place_area.txt
report_cell_usage > $reports/place_cells.txt
puts "place: worst setup slack [format %.1f [sta::worst_slack -max]] ps, total [format %.1f [sta::total_negative_slack -max]] ps"

save_stage 9_place
