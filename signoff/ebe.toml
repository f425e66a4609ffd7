# Edge-shift bias engine sign-off

include = "signoff/ebe.limits.toml"
design = "design.json"

# Bench run whose activity gives the power, the three-pixel pattern; -D workload="test=workload +case=workload_w1"
# measures another
[vars]
workload = "test=workload"

[files]
synth = "build/flow/synth/ebe.v"
def = "build/flow/13_final.def"
gds = "build/flow/final/ebe.gds"

# Function: test_mode and scan_en low
[[mode]]
name = "func"
sdc = ["constraints/ebe_func.sdc", "constraints/ebe_func_scan_off.sdc"]

# Scan shift: test_mode and scan_en high, every register on tck
[[mode]]
name = "shift"
sdc = ["constraints/ebe_shift.sdc"]

# Macro views without power, so that each macro counts at its specified figure alone
[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]
lib = { slow = "build/flow/views/fakeram7_128x64.lib", typical = "build/flow/views/fakeram7_128x64.lib", fast = "build/flow/views/fakeram7_128x64.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]
lib = { slow = "build/flow/views/fakeregfile_128x64.lib", typical = "build/flow/views/fakeregfile_128x64.lib", fast = "build/flow/views/fakeregfile_128x64.lib" }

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
# writes them (flow/grid.tcl); scripts/feed_points.py (make check-feeds) fails where the two differ and --write
# copies them
[power]
workload = "$workload"
sources.VDD = [["M9", 9.266, 24.760], ["M9", 9.266, 31.010], ["M9", 9.266, 37.260], ["M9", 9.266, 43.510], ["M9", 15.516, 24.760], ["M9", 15.516, 31.010], ["M9", 15.516, 37.260], ["M9", 15.516, 43.510], ["M9", 21.766, 24.760], ["M9", 21.766, 31.010], ["M9", 21.766, 37.260], ["M9", 21.766, 43.510], ["M9", 28.016, 24.760], ["M9", 28.016, 31.010], ["M9", 28.016, 37.260], ["M9", 28.016, 43.510], ["M9", 109.266, 24.760], ["M9", 109.266, 31.010], ["M9", 109.266, 37.260], ["M9", 109.266, 43.510], ["M9", 115.516, 24.760], ["M9", 115.516, 31.010], ["M9", 115.516, 37.260], ["M9", 115.516, 43.510], ["M9", 121.766, 24.760], ["M9", 121.766, 31.010], ["M9", 121.766, 37.260], ["M9", 121.766, 43.510], ["M9", 128.016, 24.760], ["M9", 128.016, 31.010], ["M9", 128.016, 37.260], ["M9", 128.016, 43.510], ["M9", 59.266, 74.760], ["M9", 59.266, 81.010], ["M9", 59.266, 87.260], ["M9", 59.266, 93.510], ["M9", 65.516, 74.760], ["M9", 65.516, 81.010], ["M9", 65.516, 87.260], ["M9", 65.516, 93.510], ["M9", 71.766, 74.760], ["M9", 71.766, 81.010], ["M9", 71.766, 87.260], ["M9", 71.766, 93.510], ["M9", 78.016, 74.760], ["M9", 78.016, 81.010], ["M9", 78.016, 87.260], ["M9", 78.016, 93.510], ["M9", 159.266, 74.760], ["M9", 159.266, 81.010], ["M9", 159.266, 87.260], ["M9", 159.266, 93.510], ["M9", 165.516, 74.760], ["M9", 165.516, 81.010], ["M9", 165.516, 87.260], ["M9", 165.516, 93.510], ["M9", 171.766, 74.760], ["M9", 171.766, 81.010], ["M9", 171.766, 87.260], ["M9", 171.766, 93.510], ["M9", 178.016, 74.760], ["M9", 178.016, 81.010], ["M9", 178.016, 87.260], ["M9", 178.016, 93.510]]
sources.VSS = [["M9", 56.016, 21.510], ["M9", 56.016, 27.760], ["M9", 56.016, 34.010], ["M9", 56.016, 40.260], ["M9", 62.266, 21.510], ["M9", 62.266, 27.760], ["M9", 62.266, 34.010], ["M9", 62.266, 40.260], ["M9", 68.516, 21.510], ["M9", 68.516, 27.760], ["M9", 68.516, 34.010], ["M9", 68.516, 40.260], ["M9", 74.766, 21.510], ["M9", 74.766, 27.760], ["M9", 74.766, 34.010], ["M9", 74.766, 40.260], ["M9", 156.016, 21.510], ["M9", 156.016, 27.760], ["M9", 156.016, 34.010], ["M9", 156.016, 40.260], ["M9", 162.266, 21.510], ["M9", 162.266, 27.760], ["M9", 162.266, 34.010], ["M9", 162.266, 40.260], ["M9", 168.516, 21.510], ["M9", 168.516, 27.760], ["M9", 168.516, 34.010], ["M9", 168.516, 40.260], ["M9", 174.766, 21.510], ["M9", 174.766, 27.760], ["M9", 174.766, 34.010], ["M9", 174.766, 40.260], ["M9", 6.016, 71.510], ["M9", 6.016, 77.760], ["M9", 6.016, 84.010], ["M9", 6.016, 90.260], ["M9", 12.266, 71.510], ["M9", 12.266, 77.760], ["M9", 12.266, 84.010], ["M9", 12.266, 90.260], ["M9", 18.516, 71.510], ["M9", 18.516, 77.760], ["M9", 18.516, 84.010], ["M9", 18.516, 90.260], ["M9", 24.766, 71.510], ["M9", 24.766, 77.760], ["M9", 24.766, 84.010], ["M9", 24.766, 90.260], ["M9", 106.016, 71.510], ["M9", 106.016, 77.760], ["M9", 106.016, 84.010], ["M9", 106.016, 90.260], ["M9", 112.266, 71.510], ["M9", 112.266, 77.760], ["M9", 112.266, 84.010], ["M9", 112.266, 90.260], ["M9", 118.516, 71.510], ["M9", 118.516, 77.760], ["M9", 118.516, 84.010], ["M9", 118.516, 90.260], ["M9", 124.766, 71.510], ["M9", 124.766, 77.760], ["M9", 124.766, 84.010], ["M9", 124.766, 90.260]]

# Chip's share of the static drop: each rail at most 2.4% at 1.25 times the peak workload's power, that is 1.92% at
# the peak, leaves the chip at least 0.6% of the 3% budget (a fifth) for its own path to the bumps. The locked
# limit of 2.4% at the peak stays as it is; this goal is the stricter bar of release 1.1.
[[goal]]
figure = "ir_drop_pct"
max = 1.92
