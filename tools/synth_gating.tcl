# Synthesis of ebe with clock gates on register enables

# Gate enables of 32 bits and more with the lane groups' gate cell
# Registers that load every cycle on the workload, port registers, registers that drive the macros, and the
# test logic keep their multiplexers.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 32 -except {
    u_window.slot_window* u_window.take_* u_distance_row.* u_framer.out_* u_front.skid_* u_front.word_index*
    u_tap.* u_mbist.* *_sync.*
}

source tools/synth.tcl

# Hints for the equivalence job
write_hints $out/hints
