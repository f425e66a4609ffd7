# Edge-shift bias engine limits

kind = "block"
kit = "asap7"

# Planned size ceiling, twice the estimate of 80,000 placed cells
cells = 160000

# Static drop is linear in current, so 3% at 1.25 times peak power is 2.4% at the peak workload's power.
[limits]
ir_drop_pct = 2.4

# Core clock, 1.35 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

# Test clock, scan shift and test access port, 100 MHz
[[timing.clock]]
name = "tck"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# Test access port pins in function
[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Stream ports in function
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.296]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Signal layers, M8 and M9 for power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# IR drop at the specification's corner, with the estimated macro power
[power]
corner = "SS"
macro_mw = { fakeram7_128x64 = 1.6, fakeregfile_128x64 = 2.2 }

# Throughput, one pixel per lane per cycle on the sustained workload
[[goal]]
figure = "bench_pixels_per_lane_cycle"
min = 1.0

# Latency from the input word that completes a window to its gray pixel
[[goal]]
figure = "bench_latency_cycles"
max = 20

# Outline fixed at RTL freeze: 184.032 x 115.020 um, 1.6 : 1, from 62% utilization of the synthesized cells
# (flops at their scan size) and the macros
[[goal]]
figure = "die_area_um2"
max = 21168
