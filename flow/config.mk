# Flow settings

# Speed grade: GRADE=fast takes the 1.5 GHz grade's settings ahead of the defaults below
GRADE ?=
ifneq ($(GRADE),)
GRADE_SETTINGS := flow/grade_$(GRADE).mk
include $(GRADE_SETTINGS)
endif

# Design and lane count
RTL_FILES ?= rtl/files.f
LANES ?= 32

# Outline fixed at RTL freeze, die width and height in um; other lane counts derive theirs
FROZEN_DIE_32 := 184.032 115.020
FROZEN_DIE ?= $(FROZEN_DIE_$(LANES))

# Macro plan and bump map of a derivative on another outline, none for release 1.2
PLAN_OPTIONS ?=
BUMP_OPTIONS ?=

# Reference layout whose pins a grade takes, and its plan where a derivative moves them onto its own outline
PIN_REFERENCE_DEF ?=
PIN_REFERENCE_PLAN ?=

# Master of the distance macros, the register file except where the single-port macro serves every row
FLOW_DISTANCE_MASTER ?= fakeregfile_128x64

# Spare cells placed by the flow before global placement, none for release 1.2
FLOW_SPARES ?=

# Build folder and threads
FLOW_BUILD ?= build/flow
FLOW_THREADS ?= 8

# Constraints of the flow, one file or several read in order; scan_en stays free
FLOW_SDC ?= constraints/ebe_func.sdc
FLOW_SHIFT_SDC ?= constraints/ebe_shift.sdc

# Script of a speed grade's settings, none for release 1.2
FLOW_GRADE_TCL ?=

# Sign-off configuration of the early run, and what it reads besides the placed layout
EARLY_CONFIG ?= signoff/ebe.toml
EARLY_INPUTS ?=

# Post-route ECO: slack to keep in hand, in ps, on extracted wires
ECO_SETUP_MARGIN_PS ?= 0
ECO_HOLD_MARGIN_PS ?= 2
# Hold margin of the ECO's passes with FF alone. Sign-off picks its own register nearest the mean clock arrival
# as the ports' reference, and on the scan_in paths in scan shift it read hold 8.3 ps worse than the flow's FF
# timing did (run s37); in function the flow read 3 ps worse than sign-off.
ECO_FAST_HOLD_MARGIN_PS ?= 10

# Platform and programs
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
OPENROAD ?= openroad
CONVERT ?= /usr/bin/convert
