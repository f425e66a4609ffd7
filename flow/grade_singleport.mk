# Single-port derivative of release 1.6's low-power design

# RTL patched by ECO 1, ECO 2 and the single-port distance row, laid out in a folder of its own
RTL_FILES := build/singleport/src/rtl/files.f
FLOW_BUILD := build/singleport

# Clock gates from register enables, made by synthesis
FLOW_SYNTH_SCRIPT := tools/synth_gating.tcl
FLOW_SYNTH_SOURCES := tools/synth.tcl

# Equivalence with the gates read as the RTL's enables
EQUIV_CLOCK_GATES := as_enables
