# Function mode constraints

# Core clock
create_clock -name clk -period 740.7 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test clock
create_clock -name tck -period 10000 [get_ports tck]
set_clock_uncertainty -setup 22 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

# Hold the clock mux on clk
# test_mode is tied low in function, so the mux at the root of the core tree passes clk and tck reaches the
# test access port alone.
set_case_analysis 0 [get_ports test_mode]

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
set core_clock [at_mean_arrival clk]
set test_clock [at_mean_arrival tck]

# Bitmap input stream
set stream_inputs [get_ports {in_valid in_data[*] in_cfg in_sof in_eof}]
set_input_delay {*}$core_clock -max 333 $stream_inputs
set_input_delay {*}$core_clock -min 0 $stream_inputs
set_output_delay {*}$core_clock -max 296 [get_ports in_ready]
set_output_delay {*}$core_clock -min 0 [get_ports in_ready]

# Gray output stream
set stream_outputs [get_ports {out_valid out_data[*] out_status out_sol out_eol out_sof out_eof}]
set_input_delay {*}$core_clock -max 333 [get_ports out_ready]
set_input_delay {*}$core_clock -min 0 [get_ports out_ready]
set_output_delay {*}$core_clock -max 296 $stream_outputs
set_output_delay {*}$core_clock -min 0 $stream_outputs

# Core reset
set_input_delay {*}$core_clock -max 333 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]

# Bound the core reset
# rst_n is asynchronous to clk and reaches only the first stage of its synchronizer while test_mode is low.
# The bound of one clk period keeps its wire short, and the synchronizer makes a hold check meaningless.
set_max_delay 740.7 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Scan ports
set scan_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$core_clock -max 333 $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs
set_output_delay {*}$core_clock -max 296 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]

# Test access port
set_input_delay {*}$test_clock -max 3000 [get_ports {tms tdi}]
set_input_delay {*}$test_clock -min 0 [get_ports {tms tdi}]
set_output_delay {*}$test_clock -max 3000 [get_ports tdo]
set_output_delay {*}$test_clock -min 0 [get_ports tdo]
set_input_delay {*}$test_clock -max 333 [get_ports trst_n]
set_input_delay {*}$test_clock -min 0 [get_ports trst_n]

# Bound the test reset
# trst_n clears the controller, instruction register and BIST request asynchronously, with tck stopped or
# running, and its release is harmless while tms is high. Recovery is bounded to a third of the tck period and
# removal is not checked.
set_max_delay 3000 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# Bound the crossings between clk and tck
# BIST start and done cross through two-flop synchronizers. The fail map is loaded into a tck register only on a
# high synchronized done, at least two tck cycles after done rose, and the core holds the map from the cycle
# before done rises until a new request starts a run. Every path between the clocks is bounded to one clk period
# without a hold check, which keeps the synchronizers' inputs short.
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
