# Taps and short rows

source flow/common.tcl
read_corners slow
open_stage 3_pins

# Cut rows at the macros, with a tap at both ends of every piece
# The end caps are taps, so the 4 um channels beside the macros keep their rows for the capture registers and
# hold cells. Only pieces under 2 um are dropped here, and the plan blocks them.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 0.5 -halo_width_y 0.5 -row_min_width 2

save_stage 4_taps
