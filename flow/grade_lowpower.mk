# Low-power derivative of release 1.5's compact design

# RTL patched by ECO 1 and ECO 2, laid out in a folder of its own
RTL_FILES := build/eco2/src/rtl/files.f
FLOW_BUILD := build/lowpower

# Clock gates from register enables, made by synthesis
FLOW_SYNTH_SCRIPT := tools/synth_gating.tcl
FLOW_SYNTH_SOURCES := tools/synth.tcl

# The compact outline, macro field, bump map and pins, from the same plan options and references
# The starting utilization is that of this design's synthesized cells with scan flops and the macros on the
# outline, which the gates make smaller than the compact design's 0.695.
FROZEN_DIE := 174.528 109.080
PLAN_OPTIONS := --front-strip 8.64 --lane-gap 35.34 --utilization 0.683
BUMP_OPTIONS := --pad-overhang 2.16
PIN_REFERENCE_DEF := build/flow/3_pins.def
PIN_REFERENCE_PLAN := build/flow/plan.json

# Spare cells placed before global placement
FLOW_SPARES := 1

# Levers of the low-power design, at named steps of the stages
FLOW_GRADE_TCL := flow/grade_lowpower.tcl

# Early sign-off run of the low-power placed layout
EARLY_CONFIG := signoff/ebe_lowpower.toml
EARLY_INPUTS := build/bist_result/src/design.json

# Picture of the low-power design's cells by unit, for its run record
UNIT_PICTURE_PNG := runs/lowpower_units.png

# Equivalence with the gates read as the RTL's enables
EQUIV_CLOCK_GATES := as_enables
