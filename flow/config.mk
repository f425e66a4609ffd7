# Flow settings

# Design and lane count
RTL_FILES ?= rtl/files.f
LANES ?= 32

# Build folder and threads
FLOW_BUILD ?= build/flow
FLOW_THREADS ?= 8

# Constraints of the flow; scan_en stays free
FLOW_SDC ?= constraints/ebe_func.sdc
FLOW_SHIFT_SDC ?= constraints/ebe_shift.sdc

# Platform and programs
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
OPENROAD ?= openroad
CONVERT ?= /usr/bin/convert
