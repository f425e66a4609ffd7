# BIST result ECO: the BIST result patch on the routed database of release 1.6's low-power design

BIST_ECO_BUILD := build/bist_eco
BIST_ECO_VIEWS := $(BIST_ECO_BUILD)/views
BIST_ECO_FINAL := $(BIST_ECO_BUILD)/final
BIST_ECO_START := build/lowpower

.PHONY: bist-eco bist-eco-views

# The rules run in the top-level make alone; a design's own make reads the files that they wrote
ifeq ($(GRADE),)
bist-eco: $(BIST_ECO_BUILD)/13_final.odb $(BIST_ECO_BUILD)/synth/ebe.v

# Resynthesis of the patched RTL with the low-power design's clock gates, which sign-off compares the changed
# netlist with
$(BIST_ECO_BUILD)/synth/ebe.v: bist-result-src FORCE
	$(MAKE) GRADE=lowpower DESIGN=lowpower FLOW_BUILD=$(BIST_ECO_BUILD) RTL_FILES=$(BIST_RESULT_SRC)/rtl/files.f \
		flow-synth

# Netlist change, placement and routing on the database after the low-power design's post-route ECO stage
STAGE_INPUTS_bist_eco_edit := eco/bist_eco.py eco/query.tcl eco/apply.tcl $(FLOW_COMMON)
$(BIST_ECO_BUILD)/12_bist_edit.odb: $(STAMPS)/bist_eco_edit.sha256 $(BIST_ECO_START)/13_final.odb
	mkdir -p $(BIST_ECO_BUILD)
	$(PYTHON) eco/bist_eco.py --pnr '$(PNR_RUN)' --start $(BIST_ECO_START)/12_eco.odb --out $(BIST_ECO_BUILD) \
		--to 12_bist_edit
	cp $(addprefix $(BIST_ECO_START)/,plan.json bumps.csv bumps.tcl spares.csv scan_chains.txt power_sources.toml) \
		$(BIST_ECO_BUILD)/

# Chain order, unchanged by the ECO, which takes no scan flop
$(BIST_ECO_BUILD)/scan_chains.txt: $(BIST_ECO_BUILD)/12_bist_edit.odb
	test -f $@

# Timing, hold and limit repair by the passes and margins of the flow's own post-route ECO stage
$(BIST_ECO_BUILD)/12_eco.odb: $(BIST_ECO_BUILD)/12_bist_edit.odb $(STAMPS)/12_eco.sha256
	FLOW_BUILD=$(BIST_ECO_BUILD) $(ECO_ENV) FLOW_ECO_MODE=shift FLOW_ECO_FROM=12_bist_edit FLOW_ECO_TO=12_bist_shift \
		FLOW_SDC=$(FLOW_SHIFT_SDC) $(call pnr_run,flow/eco.tcl,$(BIST_ECO_BUILD)/12_bist_shift.log)
	FLOW_BUILD=$(BIST_ECO_BUILD) $(ECO_ENV) FLOW_ECO_MODE=func FLOW_ECO_FROM=12_bist_shift FLOW_ECO_TO=12_bist_func \
		$(call pnr_run,flow/eco.tcl,$(BIST_ECO_BUILD)/12_bist_func.log)
	FLOW_BUILD=$(BIST_ECO_BUILD) $(ECO_FAST_ENV) FLOW_ECO_MODE=shift FLOW_ECO_FROM=12_bist_func \
		FLOW_ECO_TO=12_bist_shift_ff FLOW_SDC=$(FLOW_SHIFT_SDC) \
		$(call pnr_run,flow/eco.tcl,$(BIST_ECO_BUILD)/12_bist_shift_ff.log)
	FLOW_BUILD=$(BIST_ECO_BUILD) $(ECO_FAST_ENV) FLOW_ECO_MODE=func FLOW_ECO_FROM=12_bist_shift_ff FLOW_ECO_TO=12_eco \
		$(call pnr_run,flow/eco.tcl,$(BIST_ECO_BUILD)/12_bist_func_ff.log)
	grep -h '^eco:' $(addprefix $(BIST_ECO_BUILD)/,12_bist_shift.log 12_bist_func.log 12_bist_shift_ff.log \
		12_bist_func_ff.log)

# Final database, netlist, parasitics and summary, by the flow's own final stage
$(BIST_ECO_BUILD)/13_final.odb: $(BIST_ECO_BUILD)/12_eco.odb $(STAMPS)/13_final.sha256
	FLOW_BUILD=$(BIST_ECO_BUILD) $(call pnr_run,flow/final.tcl,$(BIST_ECO_BUILD)/13_final.log)
	grep '^final:' $(BIST_ECO_BUILD)/13_final.log

$(BIST_ECO_FINAL)/ebe.gds: $(BIST_ECO_BUILD)/13_final.odb flow/stream.py
	$(PYTHON) flow/stream.py --def $(BIST_ECO_BUILD)/13_final.def --platform $(PLATFORM) --gds $@

# Abstract, pin order, Liberty of each corner, one session a corner
$(BIST_ECO_VIEWS)/ebe.lef $(BIST_ECO_VIEWS)/ebe_pins.csv &: flow/abstract.tcl $(BIST_ECO_BUILD)/13_final.odb
	mkdir -p $(BIST_ECO_VIEWS)
	FLOW_BUILD=$(BIST_ECO_BUILD) $(call pnr_run,flow/abstract.tcl,$(BIST_ECO_VIEWS)/abstract.log)

$(BIST_ECO_VIEWS)/ebe_%.lib: flow/liberty.tcl $(BIST_ECO_BUILD)/13_final.odb $(VIEWS)/ebe_views.sdc
	mkdir -p $(BIST_ECO_VIEWS)
	FLOW_BUILD=$(BIST_ECO_BUILD) FLOW_CORNER=$* FLOW_VIEW_SDC=$(VIEWS)/ebe_views.sdc \
		$(call pnr_run,flow/liberty.tcl,$(BIST_ECO_VIEWS)/liberty_$*.log)

bist-eco-views: $(BIST_ECO_FINAL)/ebe.gds $(BIST_ECO_VIEWS)/ebe.lef \
	$(foreach corner,$(CORNERS),$(BIST_ECO_VIEWS)/ebe_$(corner).lib) $(BIST_ECO_BUILD)/synth/ebe.v lowpower-views
endif
