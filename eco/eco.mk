# ECO 1: held output cycles in status beats, on the routed database of release 1.1

ECO1_BUILD := build/eco1
ECO1_SRC := $(ECO1_BUILD)/src
ECO1_VIEWS := $(ECO1_BUILD)/views
ECO1_FINAL := $(ECO1_BUILD)/final

# DEF of release 1.1, which make must still rebuild bit for bit
BASE_DEF_SHA256 := c36dc263c1813c791682533367ee909e0050d8162a87dcb635dd4569d2594684

.PHONY: eco1 eco1-src eco1-views eco1-base-check eco1-base-check-bad eco1-checks eco1-picture

eco1: eco1-views

# Patched copy of the RTL, model and testbench, and its resynthesis
STAGE_INPUTS_eco1_src := eco/eco1.patch eco/eco1_bench.txt eco/patched_copy.py design.json \
	$(sort $(wildcard rtl/* model/*.py tb/* tests/cases/*/*))
# A speed grade's own make reads the copy that the top level made, and leaves it alone
ifeq ($(GRADE),)
$(ECO1_SRC)/design.json: $(STAMPS)/eco1_src.sha256
	$(PYTHON) eco/patched_copy.py --patch eco/eco1.patch --runs eco/eco1_bench.txt --out $(ECO1_SRC)
endif

eco1-src: $(ECO1_SRC)/design.json

$(ECO1_BUILD)/synth/ebe.v: $(ECO1_SRC)/design.json $(SYNTH_SCRIPT) $(FLOW_SDC)
	mkdir -p $(@D)
	$(call synth_run_files,$(@D),$(ECO1_SRC)/rtl/files.f)
	grep -E 'FLOW-040|^cells|^area' $(@D)/synth.log

# Netlist change, placement and routing on the database after the post-route ECO stage of release 1.1
STAGE_INPUTS_eco1_edit := eco/eco1.py eco/query.tcl eco/apply.tcl $(FLOW_COMMON)
$(ECO1_BUILD)/12_eco1_edit.odb $(ECO1_BUILD)/scan_chains.txt &: $(STAMPS)/eco1_edit.sha256 \
		$(FLOW_BUILD)/12_eco.odb $(FLOW_BUILD)/scan_chains.txt
	mkdir -p $(ECO1_BUILD)
	$(PYTHON) eco/eco1.py --pnr '$(PNR_RUN)' --start $(FLOW_BUILD)/12_eco.odb \
		--chains $(FLOW_BUILD)/scan_chains.txt --out $(ECO1_BUILD) --to 12_eco1_edit
	cp $(FLOW_BUILD)/plan.json $(FLOW_BUILD)/bumps.csv $(ECO1_BUILD)/

# Timing, hold and limit repair by the passes and margins of the flow's own post-route ECO stage
$(ECO1_BUILD)/12_eco.odb: $(ECO1_BUILD)/12_eco1_edit.odb $(STAMPS)/12_eco.sha256
	FLOW_BUILD=$(ECO1_BUILD) $(ECO_ENV) FLOW_ECO_MODE=shift FLOW_ECO_FROM=12_eco1_edit FLOW_ECO_TO=12_eco1_shift \
		FLOW_SDC=$(FLOW_SHIFT_SDC) $(call pnr_run,flow/eco.tcl,$(ECO1_BUILD)/12_eco1_shift.log)
	FLOW_BUILD=$(ECO1_BUILD) $(ECO_ENV) FLOW_ECO_MODE=func FLOW_ECO_FROM=12_eco1_shift FLOW_ECO_TO=12_eco1_func \
		$(call pnr_run,flow/eco.tcl,$(ECO1_BUILD)/12_eco1_func.log)
	FLOW_BUILD=$(ECO1_BUILD) $(ECO_FAST_ENV) FLOW_ECO_MODE=shift FLOW_ECO_FROM=12_eco1_func \
		FLOW_ECO_TO=12_eco1_shift_ff FLOW_SDC=$(FLOW_SHIFT_SDC) \
		$(call pnr_run,flow/eco.tcl,$(ECO1_BUILD)/12_eco1_shift_ff.log)
	FLOW_BUILD=$(ECO1_BUILD) $(ECO_FAST_ENV) FLOW_ECO_MODE=func FLOW_ECO_FROM=12_eco1_shift_ff FLOW_ECO_TO=12_eco \
		$(call pnr_run,flow/eco.tcl,$(ECO1_BUILD)/12_eco1_func_ff.log)
	grep -h '^eco:' $(addprefix $(ECO1_BUILD)/,12_eco1_shift.log 12_eco1_func.log 12_eco1_shift_ff.log 12_eco1_func_ff.log)

# Final database, netlist, parasitics and summary, by the flow's own final stage
$(ECO1_BUILD)/13_final.odb: $(ECO1_BUILD)/12_eco.odb $(STAMPS)/13_final.sha256
	FLOW_BUILD=$(ECO1_BUILD) $(call pnr_run,flow/final.tcl,$(ECO1_BUILD)/13_final.log)
	grep '^final:' $(ECO1_BUILD)/13_final.log

$(ECO1_FINAL)/ebe.gds: $(ECO1_BUILD)/13_final.odb flow/stream.py
	$(PYTHON) flow/stream.py --def $(ECO1_BUILD)/13_final.def --platform $(PLATFORM) --gds $@

# Abstract, pin order, Liberty of each corner and resolved constraints
$(ECO1_VIEWS)/ebe.lef $(ECO1_VIEWS)/ebe_pins.csv &: flow/abstract.tcl $(ECO1_BUILD)/13_final.odb
	mkdir -p $(ECO1_VIEWS)
	FLOW_BUILD=$(ECO1_BUILD) $(call pnr_run,flow/abstract.tcl,$(ECO1_VIEWS)/abstract.log)

$(ECO1_VIEWS)/ebe_%.lib: flow/liberty.tcl $(ECO1_BUILD)/13_final.odb $(VIEWS)/ebe_views.sdc
	mkdir -p $(ECO1_VIEWS)
	FLOW_BUILD=$(ECO1_BUILD) FLOW_CORNER=$* FLOW_VIEW_SDC=$(VIEWS)/ebe_views.sdc \
		$(call pnr_run,flow/liberty.tcl,$(ECO1_VIEWS)/liberty_$*.log)

eco1-views: $(ECO1_FINAL)/ebe.gds $(ECO1_VIEWS)/ebe.lef $(foreach corner,$(CORNERS),$(ECO1_VIEWS)/ebe_$(corner).lib) \
	$(ECO1_BUILD)/synth/ebe.v $(VIEWS)/macros.stamp

# Release 1.1 rebuilt bit for bit
eco1-base-check: $(FLOW_BUILD)/13_final.odb
	$(PYTHON) eco/check_base.py --def $(FLOW_BUILD)/13_final.def --sha256 $(BASE_DEF_SHA256)

# The check must fail on a DEF that differs in one character
eco1-base-check-bad: $(FLOW_BUILD)/13_final.odb
	mkdir -p $(ECO1_BUILD)/bad
	sed '0,/COMPONENTS/s/COMPONENTS/COMPONENTS /' $(FLOW_BUILD)/13_final.def > $(ECO1_BUILD)/bad/13_final.def
	if $(PYTHON) eco/check_base.py --def $(ECO1_BUILD)/bad/13_final.def --sha256 $(BASE_DEF_SHA256); \
	then echo "check_base_bad: FAIL a changed DEF passed"; exit 1; \
	else echo "check_base_bad: PASS the changed DEF was caught"; fi

# The project's own checks on the ECO's layout: reset, scan, latency, layout and equivalence with the patched RTL
ECO1_CHECKS = CHECK_FROM=$(ECO1_BUILD) CHECK_RTL_FILES=$(ECO1_SRC)/rtl/files.f CHECK_BUILD=build/checks_eco1 \
	SIGNOFF_CONFIG=signoff/ebe_eco1.toml
eco1-checks: eco1-views
	$(MAKE) $(ECO1_CHECKS) check-reset check-scan check-latency check-layout check-equiv

# Picture of the ECO's cells and scan neighbours over the layout, for runs/eco1.rst
ECO1_PICTURE_RUN ?= local
eco1-picture: $(ECO1_BUILD)/13_final.odb
	$(PYTHON) eco/eco1_picture.py --base $(FLOW_BUILD)/13_final.def --def $(ECO1_BUILD)/13_final.def \
		--chains $(ECO1_BUILD)/scan_chains.txt $(addprefix --lef ,$(PICTURE_LEFS)) --run $(ECO1_PICTURE_RUN) \
		--png runs/eco1_cells.png
