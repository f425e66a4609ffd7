# Taps and short rows

source flow/common.tcl
read_corners slow
open_stage 3_pins

# Cut rows at the macros and drop pieces too short for a tap
# A row piece under 14 um beside a macro gets no tap, so it is removed here and blocked in the plan.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 0.5 -halo_width_y 0.5 -row_min_width 14

save_stage 4_taps
