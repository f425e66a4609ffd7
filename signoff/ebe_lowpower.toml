# Edge-shift bias engine sign-off, low-power derivative of release 1.5 at 1.35 GHz

include = "signoff/ebe.limits.toml"

# Function of ECO 1, ECO 2 and the BIST result patch, with the bench of release 1.7
design = "build/bist_result/src/design.json"

# Bench run whose activity gives the power
[vars]
workload = "test=workload"

# Synthesis of the patched RTL with clock gates, and release 1.6's low-power layout with the BIST result ECO
[files]
synth = "build/bist_eco/synth/ebe.v"
def = "build/bist_eco/13_final.def"
gds = "build/bist_eco/final/ebe.gds"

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
lib = { slow = "build/lowpower/views/fakeram7_128x64.lib", typical = "build/lowpower/views/fakeram7_128x64.lib", fast = "build/lowpower/views/fakeram7_128x64.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]
lib = { slow = "build/lowpower/views/fakeregfile_128x64.lib", typical = "build/lowpower/views/fakeregfile_128x64.lib", fast = "build/lowpower/views/fakeregfile_128x64.lib" }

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
reason = "falls when the core takes a request and rises at the end of a run with no request queued, then stays high until the next request; synchronized by u_tap.u_done_sync, whose samples the copy reads only from the third tck edge after the request"

# Fail map from clk to tck
[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail_map"]
reason = "held from the cycle before done rises until a later request starts a run; loaded into u_tap.fail_copy only on a high synchronized done, at least two tck cycles after done rose, and a new request re-arms the copy before its run can start"

# Feed points where each M9 strap under a bump's 25 um pad crosses an M8 strap of its net, as the grid stage
# writes them (flow/grid.tcl); scripts/feed_points.py (make check-feeds) fails where the two differ and --write
# copies them. The outer pads of the compact outline hold 12 or 16 points, 60 a net.
[power]
workload = "$workload"
sources.VDD = [["M9", 4.514, 21.790], ["M9", 4.514, 28.040], ["M9", 4.514, 34.290], ["M9", 4.514, 40.540], ["M9", 10.764, 21.790], ["M9", 10.764, 28.040], ["M9", 10.764, 34.290], ["M9", 10.764, 40.540], ["M9", 17.014, 21.790], ["M9", 17.014, 28.040], ["M9", 17.014, 34.290], ["M9", 17.014, 40.540], ["M9", 23.264, 21.790], ["M9", 23.264, 28.040], ["M9", 23.264, 34.290], ["M9", 23.264, 40.540], ["M9", 104.514, 21.790], ["M9", 104.514, 28.040], ["M9", 104.514, 34.290], ["M9", 104.514, 40.540], ["M9", 110.764, 21.790], ["M9", 110.764, 28.040], ["M9", 110.764, 34.290], ["M9", 110.764, 40.540], ["M9", 117.014, 21.790], ["M9", 117.014, 28.040], ["M9", 117.014, 34.290], ["M9", 117.014, 40.540], ["M9", 123.264, 21.790], ["M9", 123.264, 28.040], ["M9", 123.264, 34.290], ["M9", 123.264, 40.540], ["M9", 54.514, 71.790], ["M9", 54.514, 78.040], ["M9", 54.514, 84.290], ["M9", 54.514, 90.540], ["M9", 60.764, 71.790], ["M9", 60.764, 78.040], ["M9", 60.764, 84.290], ["M9", 60.764, 90.540], ["M9", 67.014, 71.790], ["M9", 67.014, 78.040], ["M9", 67.014, 84.290], ["M9", 67.014, 90.540], ["M9", 73.264, 71.790], ["M9", 73.264, 78.040], ["M9", 73.264, 84.290], ["M9", 73.264, 90.540], ["M9", 154.514, 71.790], ["M9", 154.514, 78.040], ["M9", 154.514, 84.290], ["M9", 154.514, 90.540], ["M9", 160.764, 71.790], ["M9", 160.764, 78.040], ["M9", 160.764, 84.290], ["M9", 160.764, 90.540], ["M9", 167.014, 71.790], ["M9", 167.014, 78.040], ["M9", 167.014, 84.290], ["M9", 167.014, 90.540]]
sources.VSS = [["M9", 51.264, 18.540], ["M9", 51.264, 24.790], ["M9", 51.264, 31.040], ["M9", 51.264, 37.290], ["M9", 57.514, 18.540], ["M9", 57.514, 24.790], ["M9", 57.514, 31.040], ["M9", 57.514, 37.290], ["M9", 63.764, 18.540], ["M9", 63.764, 24.790], ["M9", 63.764, 31.040], ["M9", 63.764, 37.290], ["M9", 70.014, 18.540], ["M9", 70.014, 24.790], ["M9", 70.014, 31.040], ["M9", 70.014, 37.290], ["M9", 151.264, 18.540], ["M9", 151.264, 24.790], ["M9", 151.264, 31.040], ["M9", 151.264, 37.290], ["M9", 157.514, 18.540], ["M9", 157.514, 24.790], ["M9", 157.514, 31.040], ["M9", 157.514, 37.290], ["M9", 163.764, 18.540], ["M9", 163.764, 24.790], ["M9", 163.764, 31.040], ["M9", 163.764, 37.290], ["M9", 170.014, 18.540], ["M9", 170.014, 24.790], ["M9", 170.014, 31.040], ["M9", 170.014, 37.290], ["M9", 7.514, 68.540], ["M9", 7.514, 74.790], ["M9", 7.514, 81.040], ["M9", 7.514, 87.290], ["M9", 13.764, 68.540], ["M9", 13.764, 74.790], ["M9", 13.764, 81.040], ["M9", 13.764, 87.290], ["M9", 20.014, 68.540], ["M9", 20.014, 74.790], ["M9", 20.014, 81.040], ["M9", 20.014, 87.290], ["M9", 101.264, 68.540], ["M9", 101.264, 74.790], ["M9", 101.264, 81.040], ["M9", 101.264, 87.290], ["M9", 107.514, 68.540], ["M9", 107.514, 74.790], ["M9", 107.514, 81.040], ["M9", 107.514, 87.290], ["M9", 113.764, 68.540], ["M9", 113.764, 74.790], ["M9", 113.764, 81.040], ["M9", 113.764, 87.290], ["M9", 120.014, 68.540], ["M9", 120.014, 74.790], ["M9", 120.014, 81.040], ["M9", 120.014, 87.290]]

# Spare cells: the group's inputs other than the flops' clock pins are held at 0 by the group's tie cell, and
# every output is unconnected. The structure check judges constant outputs at the block's ports, where the
# spares make none, so none is listed under [[allow]].

# The low-power design is a drop-in for release 1.5's compact design: same ports, pin shapes, pin order and
# outline, so that the chip changes nothing. Its cells, placement, clock tree and routing are its own.
[frozen]
start = "build/compact/13_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "low-power derivative of release 1.5's compact design, a drop-in with the same ports, pins and outline"

# At least 5% below release 1.5's 66.35 mW on the sign-off workload
[[goal]]
figure = "power_mw"
max = 63.0

# Static drop no higher than release 1.5's worse rail at the peak
[[goal]]
figure = "ir_drop_pct"
max = 1.69
