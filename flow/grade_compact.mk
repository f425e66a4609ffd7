# Compact derivative of release 1.4's 1.35 GHz design

# RTL patched by ECO 1 and ECO 2, laid out in a folder of its own
RTL_FILES := build/eco2/src/rtl/files.f
FLOW_BUILD := build/compact

# Outline and macro field of the compact plan
# The front strip and the gap from the line macros to the distance macros are the plan's; the starting
# utilization is that of the synthesized cells with scan flops and the macros on this outline.
FROZEN_DIE := 174.528 109.080
PLAN_OPTIONS := --front-strip 8.64 --lane-gap 35.34 --utilization 0.695

# Four bump columns, whose outer pads reach 0.236 um past the outline, over the pin margin that holds no strap
BUMP_OPTIONS := --pad-overhang 2.16

# Pins of release 1.4, which are release 1.1's, moved onto the compact outline in their order
PIN_REFERENCE_DEF := build/flow/3_pins.def
PIN_REFERENCE_PLAN := build/flow/plan.json

# Spare cells placed before global placement
FLOW_SPARES := 1

# Levers of the compact design, at named steps of the stages
FLOW_GRADE_TCL := flow/grade_compact.tcl

# Early sign-off run of the compact placed layout
EARLY_CONFIG := signoff/ebe_compact.toml
EARLY_INPUTS := build/eco2/src/design.json

# Picture of the compact design's cells by unit, for its run record
UNIT_PICTURE_PNG := runs/compact_units.png
