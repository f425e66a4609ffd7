# Scan shift mode constraints

# Test clock
create_clock -name tck -period 10000 [get_ports tck]
set_clock_uncertainty -setup 22 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

# Hold the clock mux on tck and enable shifting
# In scan shift test_mode and scan_en are both high, so every register runs on tck through the clock mux and
# the clock gates pass the clock.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Derate cells and wires
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the macros
# Their views are typical-only, so they take twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set test_clock [at_mean_arrival tck]

# Every port at 30% of the tck period
set inputs [all_inputs -no_clocks]
set_input_delay {*}$test_clock -max 3000 $inputs
set_input_delay {*}$test_clock -min 0 $inputs
set_output_delay {*}$test_clock -max 3000 [all_outputs]
set_output_delay {*}$test_clock -min 0 [all_outputs]

# Bound the core reset
# rst_n is asynchronous to tck as well. Every path from it ends at the data input of a scan flop, and in scan
# shift scan_en, held at 1 here, makes each scan flop take its scan input instead (SDFH: SE selects SI over D),
# so the data input is never captured. Only the bound is kept.
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Bound the test reset
# trst_n clears the controller, instruction register and BIST request asynchronously, and its release is
# harmless while tms is high. Recovery is bounded to half the tck period, which holds the port's own 30% and
# the wire, and removal is not checked.
set_max_delay 5000 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]
