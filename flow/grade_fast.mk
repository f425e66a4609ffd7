# 1.5 GHz grade of release 1.2

# Patched RTL of release 1.2, synthesized and laid out in a folder of its own
RTL_FILES := build/eco1/src/rtl/files.f
GRADE_DESIGN := build/eco1/src/design.json
FLOW_BUILD := build/fast

# Pins where release 1.2 has them, so that the grade drops into its slot
PIN_REFERENCE_DEF := build/eco1/13_final.def

# Clock of the grade, in ns for its design description; constraints/ebe_fast_func.sdc gives it in ps
GRADE_PERIOD_NS := 0.6666

# Function constraints with scan_en held low, as sign-off reads them
# Both signed-off modes hold scan_en by case analysis, low in function and high in scan shift, so its paths into
# the scan flops' SE pins are timed in neither. Left free at 666.6 ps they cost repair on paths that no mode
# has. Hold of the shift paths is repaired in the scan shift sessions instead.
FLOW_SDC := constraints/ebe_fast_func.sdc constraints/ebe_func_scan_off.sdc

# Levers of the grade, at named steps of the stages
FLOW_GRADE_TCL := flow/grade_fast.tcl

# Early sign-off run of the grade's placed layout
EARLY_CONFIG := signoff/ebe_fast.toml
EARLY_INPUTS := build/fast/src/design.json

# Picture of the grade's cells by unit, for its run record
UNIT_PICTURE_PNG := runs/fast_units.png
