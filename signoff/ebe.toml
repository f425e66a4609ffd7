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
reason = "a level held until the next run, synchronized by u_tap.u_done_sync"

# Fail map from clk to tck
[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail_map"]
reason = "held stable while done is high; loaded into u_tap.fail_copy only on the rising edge of the synchronized done"

# Feed points where each M9 strap under a bump's 25 um pad crosses an M8 strap of its net (flow/grid.tcl)
[power]
workload = "$workload"
sources.VDD = [["M9", 9.366, 24.860], ["M9", 9.366, 31.110], ["M9", 9.366, 37.360], ["M9", 9.366, 43.610], ["M9", 15.616, 24.860], ["M9", 15.616, 31.110], ["M9", 15.616, 37.360], ["M9", 15.616, 43.610], ["M9", 21.866, 24.860], ["M9", 21.866, 31.110], ["M9", 21.866, 37.360], ["M9", 21.866, 43.610], ["M9", 28.116, 24.860], ["M9", 28.116, 31.110], ["M9", 28.116, 37.360], ["M9", 28.116, 43.610], ["M9", 109.366, 24.860], ["M9", 109.366, 31.110], ["M9", 109.366, 37.360], ["M9", 109.366, 43.610], ["M9", 115.616, 24.860], ["M9", 115.616, 31.110], ["M9", 115.616, 37.360], ["M9", 115.616, 43.610], ["M9", 121.866, 24.860], ["M9", 121.866, 31.110], ["M9", 121.866, 37.360], ["M9", 121.866, 43.610], ["M9", 128.116, 24.860], ["M9", 128.116, 31.110], ["M9", 128.116, 37.360], ["M9", 128.116, 43.610], ["M9", 59.366, 74.860], ["M9", 59.366, 81.110], ["M9", 59.366, 87.360], ["M9", 59.366, 93.610], ["M9", 65.616, 74.860], ["M9", 65.616, 81.110], ["M9", 65.616, 87.360], ["M9", 65.616, 93.610], ["M9", 71.866, 74.860], ["M9", 71.866, 81.110], ["M9", 71.866, 87.360], ["M9", 71.866, 93.610], ["M9", 78.116, 74.860], ["M9", 78.116, 81.110], ["M9", 78.116, 87.360], ["M9", 78.116, 93.610], ["M9", 159.366, 74.860], ["M9", 159.366, 81.110], ["M9", 159.366, 87.360], ["M9", 159.366, 93.610], ["M9", 165.616, 74.860], ["M9", 165.616, 81.110], ["M9", 165.616, 87.360], ["M9", 165.616, 93.610], ["M9", 171.866, 74.860], ["M9", 171.866, 81.110], ["M9", 171.866, 87.360], ["M9", 171.866, 93.610], ["M9", 178.116, 74.860], ["M9", 178.116, 81.110], ["M9", 178.116, 87.360], ["M9", 178.116, 93.610]]
sources.VSS = [["M9", 55.916, 21.410], ["M9", 55.916, 27.660], ["M9", 55.916, 33.910], ["M9", 55.916, 40.160], ["M9", 62.166, 21.410], ["M9", 62.166, 27.660], ["M9", 62.166, 33.910], ["M9", 62.166, 40.160], ["M9", 68.416, 21.410], ["M9", 68.416, 27.660], ["M9", 68.416, 33.910], ["M9", 68.416, 40.160], ["M9", 74.666, 21.410], ["M9", 74.666, 27.660], ["M9", 74.666, 33.910], ["M9", 74.666, 40.160], ["M9", 155.916, 21.410], ["M9", 155.916, 27.660], ["M9", 155.916, 33.910], ["M9", 155.916, 40.160], ["M9", 162.166, 21.410], ["M9", 162.166, 27.660], ["M9", 162.166, 33.910], ["M9", 162.166, 40.160], ["M9", 168.416, 21.410], ["M9", 168.416, 27.660], ["M9", 168.416, 33.910], ["M9", 168.416, 40.160], ["M9", 174.666, 21.410], ["M9", 174.666, 27.660], ["M9", 174.666, 33.910], ["M9", 174.666, 40.160], ["M9", 5.916, 71.410], ["M9", 5.916, 77.660], ["M9", 5.916, 83.910], ["M9", 5.916, 90.160], ["M9", 12.166, 71.410], ["M9", 12.166, 77.660], ["M9", 12.166, 83.910], ["M9", 12.166, 90.160], ["M9", 18.416, 71.410], ["M9", 18.416, 77.660], ["M9", 18.416, 83.910], ["M9", 18.416, 90.160], ["M9", 24.666, 71.410], ["M9", 24.666, 77.660], ["M9", 24.666, 83.910], ["M9", 24.666, 90.160], ["M9", 105.916, 71.410], ["M9", 105.916, 77.660], ["M9", 105.916, 83.910], ["M9", 105.916, 90.160], ["M9", 112.166, 71.410], ["M9", 112.166, 77.660], ["M9", 112.166, 83.910], ["M9", 112.166, 90.160], ["M9", 118.416, 71.410], ["M9", 118.416, 77.660], ["M9", 118.416, 83.910], ["M9", 118.416, 90.160], ["M9", 124.666, 71.410], ["M9", 124.666, 77.660], ["M9", 124.666, 83.910], ["M9", 124.666, 90.160]]
