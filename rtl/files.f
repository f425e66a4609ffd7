// Design files in compile order
rtl/ebe_sync.sv
rtl/ebe_reset_sync.sv
rtl/ebe_clock_gate.sv
rtl/ebe_clock_mux.sv
rtl/ebe_sram_sp.sv
rtl/ebe_sram_tp.sv
rtl/ebe_distance_lane.sv
rtl/ebe_bias_lane.sv
rtl/ebe_window.sv
rtl/ebe_distance_row.sv
rtl/ebe_front.sv
rtl/ebe_framer.sv
rtl/ebe_mbist.sv
rtl/ebe_tap.sv
rtl/ebe.sv
