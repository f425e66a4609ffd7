# Tool commands

# Synthesis
SYNTH ?= gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT ?= medium

# Script of the layout flow's synthesis, and the files that it sources
# The low-power design's script turns register enables into clock gates and then runs the common one.
FLOW_SYNTH_SCRIPT ?= $(SYNTH_SCRIPT)
FLOW_SYNTH_SOURCES ?=

# Place and route, OpenROAD's Tcl
PNR ?= laypnr
PNR_RUN = $(PNR) -exit -no_splash -threads $(FLOW_THREADS)
# One thread a session, for many short solves side by side
PNR_SOLO = $(PNR) -exit -no_splash -threads 1

# Simulation and equivalence
SIM ?= poppy
EQUIV ?= eqcheck

# Run the synthesis script: $(1) is the output folder
define synth_run
	SYNTH_TOP=ebe SYNTH_FILES=$(RTL_FILES) SYNTH_LANES=$(LANES) SYNTH_SDC=$(firstword $(FLOW_SDC)) \
	SYNTH_OUT=$(1) SYNTH_THREADS=$(FLOW_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(SYNTH) $(FLOW_SYNTH_SCRIPT) > $(1)/synth.log 2>&1 || (tail -20 $(1)/synth.log; exit 1)
endef

# Run the synthesis script on another file list: $(1) is the output folder, $(2) the file list
define synth_run_files
	SYNTH_TOP=ebe SYNTH_FILES=$(2) SYNTH_LANES=$(LANES) SYNTH_SDC=$(firstword $(FLOW_SDC)) \
	SYNTH_OUT=$(1) SYNTH_THREADS=$(FLOW_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(SYNTH) $(SYNTH_SCRIPT) > $(1)/synth.log 2>&1 || (tail -20 $(1)/synth.log; exit 1)
endef

# Run one layout stage: $(1) is the script, $(2) the log
define pnr_run
	$(PNR_RUN) -log $(2) $(1) > /dev/null 2>&1 || (tail -30 $(2); exit 1)
endef
