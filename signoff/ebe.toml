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
sources.VDD = [["M9", 8.566, 24.060], ["M9", 8.566, 30.310], ["M9", 8.566, 36.560], ["M9", 8.566, 42.810], ["M9", 14.816, 24.060], ["M9", 14.816, 30.310], ["M9", 14.816, 36.560], ["M9", 14.816, 42.810], ["M9", 21.066, 24.060], ["M9", 21.066, 30.310], ["M9", 21.066, 36.560], ["M9", 21.066, 42.810], ["M9", 27.316, 24.060], ["M9", 27.316, 30.310], ["M9", 27.316, 36.560], ["M9", 27.316, 42.810], ["M9", 108.566, 24.060], ["M9", 108.566, 30.310], ["M9", 108.566, 36.560], ["M9", 108.566, 42.810], ["M9", 114.816, 24.060], ["M9", 114.816, 30.310], ["M9", 114.816, 36.560], ["M9", 114.816, 42.810], ["M9", 121.066, 24.060], ["M9", 121.066, 30.310], ["M9", 121.066, 36.560], ["M9", 121.066, 42.810], ["M9", 127.316, 24.060], ["M9", 127.316, 30.310], ["M9", 127.316, 36.560], ["M9", 127.316, 42.810], ["M9", 58.566, 74.060], ["M9", 58.566, 80.310], ["M9", 58.566, 86.560], ["M9", 58.566, 92.810], ["M9", 64.816, 74.060], ["M9", 64.816, 80.310], ["M9", 64.816, 86.560], ["M9", 64.816, 92.810], ["M9", 71.066, 74.060], ["M9", 71.066, 80.310], ["M9", 71.066, 86.560], ["M9", 71.066, 92.810], ["M9", 77.316, 74.060], ["M9", 77.316, 80.310], ["M9", 77.316, 86.560], ["M9", 77.316, 92.810], ["M9", 158.566, 74.060], ["M9", 158.566, 80.310], ["M9", 158.566, 86.560], ["M9", 158.566, 92.810], ["M9", 164.816, 74.060], ["M9", 164.816, 80.310], ["M9", 164.816, 86.560], ["M9", 164.816, 92.810], ["M9", 171.066, 74.060], ["M9", 171.066, 80.310], ["M9", 171.066, 86.560], ["M9", 171.066, 92.810], ["M9", 177.316, 74.060], ["M9", 177.316, 80.310], ["M9", 177.316, 86.560], ["M9", 177.316, 92.810]]
sources.VSS = [["M9", 55.116, 20.610], ["M9", 55.116, 26.860], ["M9", 55.116, 33.110], ["M9", 55.116, 39.360], ["M9", 61.366, 20.610], ["M9", 61.366, 26.860], ["M9", 61.366, 33.110], ["M9", 61.366, 39.360], ["M9", 67.616, 20.610], ["M9", 67.616, 26.860], ["M9", 67.616, 33.110], ["M9", 67.616, 39.360], ["M9", 73.866, 20.610], ["M9", 73.866, 26.860], ["M9", 73.866, 33.110], ["M9", 73.866, 39.360], ["M9", 155.116, 20.610], ["M9", 155.116, 26.860], ["M9", 155.116, 33.110], ["M9", 155.116, 39.360], ["M9", 161.366, 20.610], ["M9", 161.366, 26.860], ["M9", 161.366, 33.110], ["M9", 161.366, 39.360], ["M9", 167.616, 20.610], ["M9", 167.616, 26.860], ["M9", 167.616, 33.110], ["M9", 167.616, 39.360], ["M9", 173.866, 20.610], ["M9", 173.866, 26.860], ["M9", 173.866, 33.110], ["M9", 173.866, 39.360], ["M9", 5.116, 70.610], ["M9", 5.116, 76.860], ["M9", 5.116, 83.110], ["M9", 5.116, 89.360], ["M9", 11.366, 70.610], ["M9", 11.366, 76.860], ["M9", 11.366, 83.110], ["M9", 11.366, 89.360], ["M9", 17.616, 70.610], ["M9", 17.616, 76.860], ["M9", 17.616, 83.110], ["M9", 17.616, 89.360], ["M9", 23.866, 70.610], ["M9", 23.866, 76.860], ["M9", 23.866, 83.110], ["M9", 23.866, 89.360], ["M9", 105.116, 70.610], ["M9", 105.116, 76.860], ["M9", 105.116, 83.110], ["M9", 105.116, 89.360], ["M9", 111.366, 70.610], ["M9", 111.366, 76.860], ["M9", 111.366, 83.110], ["M9", 111.366, 89.360], ["M9", 117.616, 70.610], ["M9", 117.616, 76.860], ["M9", 117.616, 83.110], ["M9", 117.616, 89.360], ["M9", 123.866, 70.610], ["M9", 123.866, 76.860], ["M9", 123.866, 83.110], ["M9", 123.866, 89.360]]
