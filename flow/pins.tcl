# Pins by edge

source flow/common.tcl
read_corners slow
open_stage 2_floorplan

# Place the pins in their regions
source $build/pins.tcl
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2
grade_step pins

save_stage 3_pins
