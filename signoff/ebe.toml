# Edge-shift bias engine sign-off

include = "signoff/ebe.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/ebe.v"
def = "build/flow/11_route.def"

# Function: test_mode and scan_en low
[[mode]]
name = "func"
sdc = ["constraints/ebe_func.sdc", "constraints/ebe_func_scan_off.sdc"]

# Scan shift: test_mode and scan_en high, every register on tck
[[mode]]
name = "shift"
sdc = ["constraints/ebe_shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched by placement after synthesis"
