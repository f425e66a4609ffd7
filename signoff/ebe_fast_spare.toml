# Edge-shift bias engine sign-off, 1.5 GHz grade with spare cells

include = "signoff/ebe.limits.toml"
design = "build/fast/src/design.json"

# Bench run whose activity gives the power
[vars]
workload = "test=workload,period_ns=0.6666"

# Synthesis of the RTL that ships, and the spared layout
[files]
synth = "build/fast/synth/ebe.v"
def = "build/fast_spare/13_final.def"
gds = "build/fast_spare/final/ebe.gds"

# Function: test_mode and scan_en low
[[mode]]
name = "func"
sdc = ["constraints/ebe_fast_func.sdc", "constraints/ebe_func_scan_off.sdc"]

# Scan shift: test_mode and scan_en high, every register on tck
[[mode]]
name = "shift"
sdc = ["constraints/ebe_shift.sdc"]

# Macro views without power, so that each macro counts at its specified figure alone
[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]
lib = { slow = "build/fast/views/fakeram7_128x64.lib", typical = "build/fast/views/fakeram7_128x64.lib", fast = "build/fast/views/fakeram7_128x64.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]
lib = { slow = "build/fast/views/fakeregfile_128x64.lib", typical = "build/fast/views/fakeregfile_128x64.lib", fast = "build/fast/views/fakeregfile_128x64.lib" }

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched by placement after synthesis"

# Core reset, synchronized on both edges by two plain flops
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous to clk and enters only the two-flop reset synchronizer while test_mode is low"

# Test access port reset
[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n clears the test access port's controller, instruction register and BIST request asynchronously, as IEEE 1149.1 requires with tck stopped; it is released while tms is high, so the controller stays in Test-Logic-Reset"

# BIST request from tck to clk
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_request"]
reason = "a level held for many clk cycles, synchronized by u_mbist.u_request_sync and taken on its rising edge"

# BIST done from clk to tck
[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done"]
reason = "a level from the end of a run until the next run starts, synchronized by u_tap.u_done_sync; with a rerun queued it is high for only three clk cycles, so the copy can miss it, a fault that the BIST result patch mends"

# Fail map from clk to tck
[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail_map"]
reason = "held stable while done is high; loaded into u_tap.fail_copy on the rising edge of the synchronized done, which can come after a queued rerun has set the map to all ones, a fault that the BIST result patch mends"

# Feed points where each M9 strap under a bump's 25 um pad crosses an M8 strap of its net, as the grid stage
# writes them (flow/grid.tcl). They equal release 1.2's, since the grade keeps its bumps and straps;
# scripts/feed_points.py (make check-feeds) fails where the grid's differ
[power]
workload = "$workload"
sources.VDD = [["M9", 9.266, 24.760], ["M9", 9.266, 31.010], ["M9", 9.266, 37.260], ["M9", 9.266, 43.510], ["M9", 15.516, 24.760], ["M9", 15.516, 31.010], ["M9", 15.516, 37.260], ["M9", 15.516, 43.510], ["M9", 21.766, 24.760], ["M9", 21.766, 31.010], ["M9", 21.766, 37.260], ["M9", 21.766, 43.510], ["M9", 28.016, 24.760], ["M9", 28.016, 31.010], ["M9", 28.016, 37.260], ["M9", 28.016, 43.510], ["M9", 109.266, 24.760], ["M9", 109.266, 31.010], ["M9", 109.266, 37.260], ["M9", 109.266, 43.510], ["M9", 115.516, 24.760], ["M9", 115.516, 31.010], ["M9", 115.516, 37.260], ["M9", 115.516, 43.510], ["M9", 121.766, 24.760], ["M9", 121.766, 31.010], ["M9", 121.766, 37.260], ["M9", 121.766, 43.510], ["M9", 128.016, 24.760], ["M9", 128.016, 31.010], ["M9", 128.016, 37.260], ["M9", 128.016, 43.510], ["M9", 59.266, 74.760], ["M9", 59.266, 81.010], ["M9", 59.266, 87.260], ["M9", 59.266, 93.510], ["M9", 65.516, 74.760], ["M9", 65.516, 81.010], ["M9", 65.516, 87.260], ["M9", 65.516, 93.510], ["M9", 71.766, 74.760], ["M9", 71.766, 81.010], ["M9", 71.766, 87.260], ["M9", 71.766, 93.510], ["M9", 78.016, 74.760], ["M9", 78.016, 81.010], ["M9", 78.016, 87.260], ["M9", 78.016, 93.510], ["M9", 159.266, 74.760], ["M9", 159.266, 81.010], ["M9", 159.266, 87.260], ["M9", 159.266, 93.510], ["M9", 165.516, 74.760], ["M9", 165.516, 81.010], ["M9", 165.516, 87.260], ["M9", 165.516, 93.510], ["M9", 171.766, 74.760], ["M9", 171.766, 81.010], ["M9", 171.766, 87.260], ["M9", 171.766, 93.510], ["M9", 178.016, 74.760], ["M9", 178.016, 81.010], ["M9", 178.016, 87.260], ["M9", 178.016, 93.510]]
sources.VSS = [["M9", 56.016, 21.510], ["M9", 56.016, 27.760], ["M9", 56.016, 34.010], ["M9", 56.016, 40.260], ["M9", 62.266, 21.510], ["M9", 62.266, 27.760], ["M9", 62.266, 34.010], ["M9", 62.266, 40.260], ["M9", 68.516, 21.510], ["M9", 68.516, 27.760], ["M9", 68.516, 34.010], ["M9", 68.516, 40.260], ["M9", 74.766, 21.510], ["M9", 74.766, 27.760], ["M9", 74.766, 34.010], ["M9", 74.766, 40.260], ["M9", 156.016, 21.510], ["M9", 156.016, 27.760], ["M9", 156.016, 34.010], ["M9", 156.016, 40.260], ["M9", 162.266, 21.510], ["M9", 162.266, 27.760], ["M9", 162.266, 34.010], ["M9", 162.266, 40.260], ["M9", 168.516, 21.510], ["M9", 168.516, 27.760], ["M9", 168.516, 34.010], ["M9", 168.516, 40.260], ["M9", 174.766, 21.510], ["M9", 174.766, 27.760], ["M9", 174.766, 34.010], ["M9", 174.766, 40.260], ["M9", 6.016, 71.510], ["M9", 6.016, 77.760], ["M9", 6.016, 84.010], ["M9", 6.016, 90.260], ["M9", 12.266, 71.510], ["M9", 12.266, 77.760], ["M9", 12.266, 84.010], ["M9", 12.266, 90.260], ["M9", 18.516, 71.510], ["M9", 18.516, 77.760], ["M9", 18.516, 84.010], ["M9", 18.516, 90.260], ["M9", 24.766, 71.510], ["M9", 24.766, 77.760], ["M9", 24.766, 84.010], ["M9", 24.766, 90.260], ["M9", 106.016, 71.510], ["M9", 106.016, 77.760], ["M9", 106.016, 84.010], ["M9", 106.016, 90.260], ["M9", 112.266, 71.510], ["M9", 112.266, 77.760], ["M9", 112.266, 84.010], ["M9", 112.266, 90.260], ["M9", 118.516, 71.510], ["M9", 118.516, 77.760], ["M9", 118.516, 84.010], ["M9", 118.516, 90.260], ["M9", 124.766, 71.510], ["M9", 124.766, 77.760], ["M9", 124.766, 84.010], ["M9", 124.766, 90.260]]

# Spare cells: every input of a group is held at 0 by the group's tie cell and every output is unconnected.
# The structure check judges constant outputs at the block's ports, where the spares make none, and an
# allowance that matches no finding fails it (partial run spare_logic1), so none is listed.

# Spare cells go into the fill of the released layout. Every cell of it stays where it is, and the tie nets are
# the only new routes.
[frozen]
start = "build/fast/13_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*_flop*"]
reason = "placement-only ECO on the routed database of the 1.5 GHz grade: spare cells into free sites. The spare flops have a clock pin, tied low, which the clock tree counts as a sink, so they are excepted"

# 54 groups of 13 cells on a 20 um grid
[[goal]]
figure = "cells_added"
min = 702
max = 702

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The grade's clock, 1.5 GHz
[[goal]]
figure = "period_ns"
max = 0.6666

# Chip's share of the static drop, as in release 1.2
[[goal]]
figure = "ir_drop_pct"
max = 1.92
