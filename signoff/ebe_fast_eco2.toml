# Edge-shift bias engine sign-off, 1.5 GHz grade with spare cells, ECO 2 and the BIST result ECO

include = "signoff/ebe.limits.toml"

# Function of ECO 1, ECO 2 and the BIST result patch, with the bench of release 1.7, at the grade's period
design = "build/bist_result/fast/design.json"

# Bench run whose activity gives the power
[vars]
workload = "test=workload,period_ns=0.6666"

# Resynthesis of the patched RTL, and the layout of ECO 2 with the BIST result ECO
[files]
synth = "build/bist_result/synth/ebe.v"
def = "build/bist_fast_eco2/13_final.def"
gds = "build/bist_fast_eco2/final/ebe.gds"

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
reason = "falls when the core takes a request and rises at the end of a run with no request queued, then stays high until the next request; synchronized by u_tap.u_done_sync, whose samples the copy reads only from the third tck edge after the request"

# Fail map from clk to tck
[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail_map"]
reason = "held from the cycle before done rises until a later request starts a run; loaded into u_tap.fail_copy only on a high synchronized done, at least two tck cycles after done rose, and a new request re-arms the copy before its run can start"

# Feed points where each M9 strap under a bump's 25 um pad crosses an M8 strap of its net, as the grid stage
# writes them (flow/grid.tcl). They equal release 1.2's, since the grade keeps its bumps and straps;
# scripts/feed_points.py (make check-feeds) fails where the grid's differ
[power]
workload = "$workload"
sources.VDD = [["M9", 9.266, 24.760], ["M9", 9.266, 31.010], ["M9", 9.266, 37.260], ["M9", 9.266, 43.510], ["M9", 15.516, 24.760], ["M9", 15.516, 31.010], ["M9", 15.516, 37.260], ["M9", 15.516, 43.510], ["M9", 21.766, 24.760], ["M9", 21.766, 31.010], ["M9", 21.766, 37.260], ["M9", 21.766, 43.510], ["M9", 28.016, 24.760], ["M9", 28.016, 31.010], ["M9", 28.016, 37.260], ["M9", 28.016, 43.510], ["M9", 109.266, 24.760], ["M9", 109.266, 31.010], ["M9", 109.266, 37.260], ["M9", 109.266, 43.510], ["M9", 115.516, 24.760], ["M9", 115.516, 31.010], ["M9", 115.516, 37.260], ["M9", 115.516, 43.510], ["M9", 121.766, 24.760], ["M9", 121.766, 31.010], ["M9", 121.766, 37.260], ["M9", 121.766, 43.510], ["M9", 128.016, 24.760], ["M9", 128.016, 31.010], ["M9", 128.016, 37.260], ["M9", 128.016, 43.510], ["M9", 59.266, 74.760], ["M9", 59.266, 81.010], ["M9", 59.266, 87.260], ["M9", 59.266, 93.510], ["M9", 65.516, 74.760], ["M9", 65.516, 81.010], ["M9", 65.516, 87.260], ["M9", 65.516, 93.510], ["M9", 71.766, 74.760], ["M9", 71.766, 81.010], ["M9", 71.766, 87.260], ["M9", 71.766, 93.510], ["M9", 78.016, 74.760], ["M9", 78.016, 81.010], ["M9", 78.016, 87.260], ["M9", 78.016, 93.510], ["M9", 159.266, 74.760], ["M9", 159.266, 81.010], ["M9", 159.266, 87.260], ["M9", 159.266, 93.510], ["M9", 165.516, 74.760], ["M9", 165.516, 81.010], ["M9", 165.516, 87.260], ["M9", 165.516, 93.510], ["M9", 171.766, 74.760], ["M9", 171.766, 81.010], ["M9", 171.766, 87.260], ["M9", 171.766, 93.510], ["M9", 178.016, 74.760], ["M9", 178.016, 81.010], ["M9", 178.016, 87.260], ["M9", 178.016, 93.510]]
sources.VSS = [["M9", 56.016, 21.510], ["M9", 56.016, 27.760], ["M9", 56.016, 34.010], ["M9", 56.016, 40.260], ["M9", 62.266, 21.510], ["M9", 62.266, 27.760], ["M9", 62.266, 34.010], ["M9", 62.266, 40.260], ["M9", 68.516, 21.510], ["M9", 68.516, 27.760], ["M9", 68.516, 34.010], ["M9", 68.516, 40.260], ["M9", 74.766, 21.510], ["M9", 74.766, 27.760], ["M9", 74.766, 34.010], ["M9", 74.766, 40.260], ["M9", 156.016, 21.510], ["M9", 156.016, 27.760], ["M9", 156.016, 34.010], ["M9", 156.016, 40.260], ["M9", 162.266, 21.510], ["M9", 162.266, 27.760], ["M9", 162.266, 34.010], ["M9", 162.266, 40.260], ["M9", 168.516, 21.510], ["M9", 168.516, 27.760], ["M9", 168.516, 34.010], ["M9", 168.516, 40.260], ["M9", 174.766, 21.510], ["M9", 174.766, 27.760], ["M9", 174.766, 34.010], ["M9", 174.766, 40.260], ["M9", 6.016, 71.510], ["M9", 6.016, 77.760], ["M9", 6.016, 84.010], ["M9", 6.016, 90.260], ["M9", 12.266, 71.510], ["M9", 12.266, 77.760], ["M9", 12.266, 84.010], ["M9", 12.266, 90.260], ["M9", 18.516, 71.510], ["M9", 18.516, 77.760], ["M9", 18.516, 84.010], ["M9", 18.516, 90.260], ["M9", 24.766, 71.510], ["M9", 24.766, 77.760], ["M9", 24.766, 84.010], ["M9", 24.766, 90.260], ["M9", 106.016, 71.510], ["M9", 106.016, 77.760], ["M9", 106.016, 84.010], ["M9", 106.016, 90.260], ["M9", 112.266, 71.510], ["M9", 112.266, 77.760], ["M9", 112.266, 84.010], ["M9", 112.266, 90.260], ["M9", 118.516, 71.510], ["M9", 118.516, 77.760], ["M9", 118.516, 84.010], ["M9", 118.516, 90.260], ["M9", 124.766, 71.510], ["M9", 124.766, 77.760], ["M9", 124.766, 84.010], ["M9", 124.766, 90.260]]

# Spare cells: every input of an unused group is held at 0 by the group's tie cell and every output is
# unconnected. The structure check judges constant outputs at the block's ports, where the spares make none, and
# an allowance that matches no finding fails it (partial run spare_logic1), so none is listed.

# ECO 2 and the BIST result ECO are metal-only changes: every cell and fill cell of the spared layout stays where
# it is, spares are rewired from their tie nets, and the changed nets are routed again. The layers that the
# changes leave as they were are listed, so that a change of them fails: V7, M8, V8 and M9, by the layer
# comparison of eco/compare_layers.py. The M1 mask is unchanged there too, since each new first via's M1
# enclosure lies on a cell pin, but this check counts the vias' M1 shapes as M1 wiring (partial run eco2_logic1),
# so M1 is not listed. The BIST result ECO takes two spare flops as the request's history and clocks them from
# the tck leaf of the copy's registers, so the clock tree gains those two sinks, which are excepted by name
# (eco/bist_spare.py writes them to spares_used.csv).
[frozen]
start = "build/fast_spare/13_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = ["spare_g20_flop0", "spare_g20_flop1"]
reason = "metal-only ECOs on the routed database of the 1.5 GHz grade with spare cells: spare cells rewired, no cell added, removed, resized or moved; the BIST result ECO's two spare flops are new sinks of the tck tree"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Chip's share of the static drop, as in release 1.2
[[goal]]
figure = "ir_drop_pct"
max = 1.92
