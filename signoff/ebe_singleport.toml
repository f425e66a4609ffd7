# Edge-shift bias engine sign-off, single-port derivative of release 1.6 at 1.35 GHz

include = "signoff/ebe.limits.toml"

# Function of ECO 1 and ECO 2 with the distance row in single-port macros, on the bench of release 1.7 and its own
# bench patch
design = "build/singleport/src/design.json"

# Bench run whose activity gives the power
[vars]
workload = "test=workload"

# Synthesis of the single-port RTL with clock gates, and the single-port layout
[files]
synth = "build/singleport/synth/ebe.v"
def = "build/singleport/13_final.def"
gds = "build/singleport/final/ebe.gds"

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
lib = { slow = "build/singleport/views/fakeram7_128x64.lib", typical = "build/singleport/views/fakeram7_128x64.lib", fast = "build/singleport/views/fakeram7_128x64.lib" }

# The low-power design's register file, named only so that the frozen check can read release 1.6's DEF, the start
# that [frozen] names; the single-port layout places none, and the macros check says so
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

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
# copies them. The eight pads of the single-port outline hold 64 points on VDD and 60 on VSS.
[power]
workload = "$workload"
sources.VDD = [["M9", 7.322, 23.545], ["M9", 7.322, 29.795], ["M9", 7.322, 36.045], ["M9", 7.322, 42.295], ["M9", 13.572, 23.545], ["M9", 13.572, 29.795], ["M9", 13.572, 36.045], ["M9", 13.572, 42.295], ["M9", 19.822, 23.545], ["M9", 19.822, 29.795], ["M9", 19.822, 36.045], ["M9", 19.822, 42.295], ["M9", 26.072, 23.545], ["M9", 26.072, 29.795], ["M9", 26.072, 36.045], ["M9", 26.072, 42.295], ["M9", 107.322, 23.545], ["M9", 107.322, 29.795], ["M9", 107.322, 36.045], ["M9", 107.322, 42.295], ["M9", 113.572, 23.545], ["M9", 113.572, 29.795], ["M9", 113.572, 36.045], ["M9", 113.572, 42.295], ["M9", 119.822, 23.545], ["M9", 119.822, 29.795], ["M9", 119.822, 36.045], ["M9", 119.822, 42.295], ["M9", 126.072, 23.545], ["M9", 126.072, 29.795], ["M9", 126.072, 36.045], ["M9", 126.072, 42.295], ["M9", 57.322, 73.545], ["M9", 57.322, 79.795], ["M9", 57.322, 86.045], ["M9", 57.322, 92.295], ["M9", 63.572, 73.545], ["M9", 63.572, 79.795], ["M9", 63.572, 86.045], ["M9", 63.572, 92.295], ["M9", 69.822, 73.545], ["M9", 69.822, 79.795], ["M9", 69.822, 86.045], ["M9", 69.822, 92.295], ["M9", 76.072, 73.545], ["M9", 76.072, 79.795], ["M9", 76.072, 86.045], ["M9", 76.072, 92.295], ["M9", 157.322, 73.545], ["M9", 157.322, 79.795], ["M9", 157.322, 86.045], ["M9", 157.322, 92.295], ["M9", 163.572, 73.545], ["M9", 163.572, 79.795], ["M9", 163.572, 86.045], ["M9", 163.572, 92.295], ["M9", 169.822, 73.545], ["M9", 169.822, 79.795], ["M9", 169.822, 86.045], ["M9", 169.822, 92.295], ["M9", 176.072, 73.545], ["M9", 176.072, 79.795], ["M9", 176.072, 86.045], ["M9", 176.072, 92.295]]
sources.VSS = [["M9", 54.072, 20.295], ["M9", 54.072, 26.545], ["M9", 54.072, 32.795], ["M9", 54.072, 39.045], ["M9", 60.322, 20.295], ["M9", 60.322, 26.545], ["M9", 60.322, 32.795], ["M9", 60.322, 39.045], ["M9", 66.572, 20.295], ["M9", 66.572, 26.545], ["M9", 66.572, 32.795], ["M9", 66.572, 39.045], ["M9", 72.822, 20.295], ["M9", 72.822, 26.545], ["M9", 72.822, 32.795], ["M9", 72.822, 39.045], ["M9", 154.072, 20.295], ["M9", 154.072, 26.545], ["M9", 154.072, 32.795], ["M9", 154.072, 39.045], ["M9", 160.322, 20.295], ["M9", 160.322, 26.545], ["M9", 160.322, 32.795], ["M9", 160.322, 39.045], ["M9", 166.572, 20.295], ["M9", 166.572, 26.545], ["M9", 166.572, 32.795], ["M9", 166.572, 39.045], ["M9", 172.822, 20.295], ["M9", 172.822, 26.545], ["M9", 172.822, 32.795], ["M9", 172.822, 39.045], ["M9", 10.322, 70.295], ["M9", 10.322, 76.545], ["M9", 10.322, 82.795], ["M9", 10.322, 89.045], ["M9", 16.572, 70.295], ["M9", 16.572, 76.545], ["M9", 16.572, 82.795], ["M9", 16.572, 89.045], ["M9", 22.822, 70.295], ["M9", 22.822, 76.545], ["M9", 22.822, 82.795], ["M9", 22.822, 89.045], ["M9", 104.072, 70.295], ["M9", 104.072, 76.545], ["M9", 104.072, 82.795], ["M9", 104.072, 89.045], ["M9", 110.322, 70.295], ["M9", 110.322, 76.545], ["M9", 110.322, 82.795], ["M9", 110.322, 89.045], ["M9", 116.572, 70.295], ["M9", 116.572, 76.545], ["M9", 116.572, 82.795], ["M9", 116.572, 89.045], ["M9", 122.822, 70.295], ["M9", 122.822, 76.545], ["M9", 122.822, 82.795], ["M9", 122.822, 89.045]]

# Spare cells: the group's inputs other than the flops' clock pins are held at 0 by the group's tie cell, and
# every output is unconnected. The structure check judges constant outputs at the block's ports, where the
# spares make none, so none is listed under [[allow]].

# The single-port design keeps the ports and their order on each edge of release 1.6's low-power design, on an
# outline of its own
[frozen]
start = "build/lowpower/13_final.def"
keep = ["ports", "pin_order"]
reason = "single-port derivative of the low-power design, with its ports and pin order on a new outline"

# Release 1.6's 62.30 mW, less the 4.8 mW that the single-port distance macros save, with 0.5 mW for the write
# scheduling and the longer macro buses
[[goal]]
figure = "power_mw"
max = 58.0

# Static drop no higher than release 1.6's worse rail at the peak
[[goal]]
figure = "ir_drop_pct"
max = 1.61

# The single-port outline frozen at RTL freeze, 180.144 x 112.590 um
[[goal]]
figure = "die_area_um2"
max = 20283
