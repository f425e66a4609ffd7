# Global placement

source flow/common.tcl
read_corners slow
open_stage 6_scan
set_dont_use $dont_use_cells

# Spread the cells for timing and routes
global_placement -timing_driven -routability_driven -density 0.65

save_stage 7_global_place
