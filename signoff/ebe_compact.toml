# Edge-shift bias engine sign-off, compact derivative of release 1.4 at 1.35 GHz, with the BIST result ECO

include = "signoff/ebe.limits.toml"

# Function of ECO 1, ECO 2 and the BIST result patch, with the bench of release 1.7
design = "build/bist_result/src/design.json"

# Bench run whose activity gives the power
[vars]
workload = "test=workload"

# Resynthesis of the patched RTL, and release 1.5's compact layout with the BIST result ECO
[files]
synth = "build/bist_result/synth/ebe.v"
def = "build/bist_compact/13_final.def"
gds = "build/bist_compact/final/ebe.gds"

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
lib = { slow = "build/compact/views/fakeram7_128x64.lib", typical = "build/compact/views/fakeram7_128x64.lib", fast = "build/compact/views/fakeram7_128x64.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]
lib = { slow = "build/compact/views/fakeregfile_128x64.lib", typical = "build/compact/views/fakeregfile_128x64.lib", fast = "build/compact/views/fakeregfile_128x64.lib" }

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

# Spare cells: the inputs of an unused group other than the flops' clock pins are held at 0 by the group's tie
# cell, and every output is unconnected. The structure check judges constant outputs at the block's ports, where
# the spares make none, so none is listed under [[allow]].

# The compact design took release 1.4's ports, pin sides and pin order, so that the chip's routes keep their
# order; its outline, pin places, cells, placement, clock tree and routing are its own (release 1.5, whose DEF
# make signoff holds). The BIST result ECO is a metal-only change of that layout: every cell and fill cell stays
# where it is, spares are rewired from their tie nets, and the changed nets are routed again on M2 to M7, so V7,
# M8, V8 and M9 are listed as unchanged. M1 is not listed, since this check counts a new first via's M1 enclosure
# on a cell pin as M1 wiring. The ECO takes two spare flops as the request's history and moves their clock pins
# from a clk leaf to the tck leaf of the copy's registers, so the clock tree's sinks change at those two flops,
# which are excepted by name (eco/bist_spare.py writes them to spares_used.csv).
[frozen]
start = "build/compact/13_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = ["spare_g30_flop0", "spare_g30_flop1"]
reason = "metal-only ECO on the routed database of release 1.5's compact design, which keeps release 1.4's ports, pin sides and pin order: spare cells rewired, no cell added, removed, resized or moved; two spare flops move from the clk tree to the tck tree"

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

# Die at most 90% of release 1.4's 21,167 um2
[[goal]]
figure = "die_area_um2"
max = 19050

# Chip's share of the static drop, as in release 1.2
[[goal]]
figure = "ir_drop_pct"
max = 1.92
