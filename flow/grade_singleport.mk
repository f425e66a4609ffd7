# Single-port derivative of release 1.6's low-power design

# RTL patched by ECO 1, ECO 2 and the single-port distance row, laid out in a folder of its own
RTL_FILES := build/singleport/src/rtl/files.f
FLOW_BUILD := build/singleport

# Clock gates from register enables, made by synthesis
FLOW_SYNTH_SCRIPT := tools/synth_gating.tcl
FLOW_SYNTH_SOURCES := tools/synth.tcl

# Twenty single-port macros, told apart by instance name
FLOW_DISTANCE_MASTER := fakeram7_128x64

# Outline at RTL freeze, with the low-power design's front strip and line macro field
# The distance macros stand in two rows ending at the core's east edge, the two macros of each lane group side
# by side. The starting utilization is that of this design's synthesized cells with scan flops and the macros.
FROZEN_DIE := 180.144 112.590
PLAN_OPTIONS := --front-strip 8.64 --utilization 0.684 --macros-by-name --distance-order 0,4,1,5,2,6,3,7 \
	--distance-east
BUMP_OPTIONS := --pad-overhang 2.16

# Pins of release 1.1, as the low-power design has them, moved onto this outline in their order
PIN_REFERENCE_DEF := build/flow/3_pins.def
PIN_REFERENCE_PLAN := build/flow/plan.json
# A pin that the wider distance macros would cover moves east into the channel past the macro
PIN_OPTIONS := --clear-shadows

# Spare cells placed before global placement
FLOW_SPARES := 1

# Levers of the low-power design, at named steps of the stages
FLOW_GRADE_TCL := flow/grade_lowpower.tcl

# Early sign-off run of the single-port placed layout
EARLY_CONFIG := signoff/ebe_singleport.toml
EARLY_INPUTS := build/singleport/src/design.json

# Picture of the single-port design's cells by unit, for its run record
UNIT_PICTURE_PNG := runs/singleport_units.png
CONGESTION_PICTURE_PNG := runs/singleport_congestion.png

# Equivalence with the gates read as the RTL's enables
EQUIV_CLOCK_GATES := as_enables
