# Layout flow of ebe

include flow/config.mk
include tools/tools.mk

export FLOW_BUILD FLOW_THREADS FLOW_SDC FLOW_HOME LANES

PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
PLAN_LEFS := $(foreach vt,R L SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_LEF)/fakeram7_128x64.lef $(PLATFORM_LEF)/fakeregfile_128x64.lef
RTL_SOURCES := $(shell cat $(RTL_FILES) 2>/dev/null | grep -v '^ *[#/+]')
FLOW_COMMON := flow/common.tcl $(FLOW_SDC)

.PHONY: flow-synth flow-floorplan flow-place flow-picture flow-early flow-check flow-check-test flow-cts flow-route \
	flow-clean

flow-synth: $(FLOW_BUILD)/synth/ebe.v
flow-floorplan: $(FLOW_BUILD)/5_grid.odb
flow-place: $(FLOW_BUILD)/9_place.odb $(FLOW_BUILD)/place.png
flow-picture: $(FLOW_BUILD)/place.png
flow-cts: $(FLOW_BUILD)/10_cts.odb
flow-route: $(FLOW_BUILD)/11_route.odb

# Synthesis
$(FLOW_BUILD)/synth/ebe.v: $(RTL_FILES) $(RTL_SOURCES) $(SYNTH_SCRIPT) $(FLOW_SDC)
	mkdir -p $(@D)
	$(call synth_run,$(@D))
	grep -E 'FLOW-040|^cells|^area' $(@D)/synth.log

# Outline and macro plan
$(FLOW_BUILD)/plan.tcl: $(FLOW_BUILD)/synth/ebe.v flow/floorplan.py
	$(PYTHON) flow/floorplan.py --netlist $< $(foreach lef,$(PLAN_LEFS),--lef $(lef)) \
		--lanes $(LANES) --json $(FLOW_BUILD)/plan.json --tcl $@

$(FLOW_BUILD)/pins.tcl: $(FLOW_BUILD)/plan.tcl flow/pins.py
	$(PYTHON) flow/pins.py --plan $(FLOW_BUILD)/plan.json --tcl $@

$(FLOW_BUILD)/bumps.tcl: $(FLOW_BUILD)/plan.tcl flow/bumps.py
	$(PYTHON) flow/bumps.py --plan $(FLOW_BUILD)/plan.json --tcl $@ --csv $(FLOW_BUILD)/bumps.csv

# Layout stages, each from the database of the one before
$(FLOW_BUILD)/2_floorplan.odb: flow/floorplan.tcl $(FLOW_BUILD)/plan.tcl $(FLOW_COMMON)
	$(call pnr_run,$<,$(FLOW_BUILD)/2_floorplan.log)

$(FLOW_BUILD)/3_pins.odb: flow/pins.tcl $(FLOW_BUILD)/2_floorplan.odb $(FLOW_BUILD)/pins.tcl $(FLOW_COMMON)
	$(call pnr_run,$<,$(FLOW_BUILD)/3_pins.log)

$(FLOW_BUILD)/4_taps.odb: flow/taps.tcl $(FLOW_BUILD)/3_pins.odb $(FLOW_COMMON)
	$(call pnr_run,$<,$(FLOW_BUILD)/4_taps.log)

$(FLOW_BUILD)/5_grid.odb: flow/grid.tcl $(FLOW_BUILD)/4_taps.odb $(FLOW_BUILD)/bumps.tcl $(FLOW_COMMON)
	$(call pnr_run,$<,$(FLOW_BUILD)/5_grid.log)

$(FLOW_BUILD)/6_scan.odb: flow/scan_swap.tcl $(FLOW_BUILD)/5_grid.odb $(FLOW_COMMON)
	$(call pnr_run,$<,$(FLOW_BUILD)/6_scan.log)

$(FLOW_BUILD)/7_global_place.odb: flow/global_place.tcl $(FLOW_BUILD)/6_scan.odb $(FLOW_COMMON)
	$(call pnr_run,$<,$(FLOW_BUILD)/7_global_place.log)

$(FLOW_BUILD)/8_stitch.odb: flow/scan_stitch.tcl $(FLOW_BUILD)/7_global_place.odb $(FLOW_COMMON)
	$(call pnr_run,$<,$(FLOW_BUILD)/8_stitch.log)

$(FLOW_BUILD)/9_place.odb: flow/place.tcl $(FLOW_BUILD)/8_stitch.odb $(FLOW_COMMON)
	$(call pnr_run,$<,$(FLOW_BUILD)/9_place.log)

$(FLOW_BUILD)/10_cts.odb: flow/cts.tcl $(FLOW_BUILD)/9_place.odb $(FLOW_COMMON)
	$(call pnr_run,$<,$(FLOW_BUILD)/10_cts.log)

$(FLOW_BUILD)/11_route.odb: flow/route.tcl $(FLOW_BUILD)/10_cts.odb $(FLOW_COMMON)
	$(call pnr_run,$<,$(FLOW_BUILD)/11_route.log)

# Layout picture, drawn by OpenROAD from the DEF
$(FLOW_BUILD)/place.png: flow/picture.tcl $(FLOW_BUILD)/9_place.odb
	FLOW_DEF=$(FLOW_BUILD)/9_place.def FLOW_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_splash -exit flow/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1 \
		|| (tail -20 $(FLOW_BUILD)/picture.log; exit 1)

# Constraints and taps on the placed layout
flow-early: $(FLOW_BUILD)/9_place.odb
	signoff run signoff/ebe.toml --early $(FLOW_BUILD)/9_place.def --out $(FLOW_BUILD)/early

# Floorplan targets on the placed layout
flow-check: $(FLOW_BUILD)/9_place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_BUILD)/9_place.def --plan $(FLOW_BUILD)/plan.json

# The floorplan check must fail on spoiled copies of the placed layout
flow-check-test: $(FLOW_BUILD)/9_place.odb
	$(PYTHON) scripts/test_check_floorplan.py --def $(FLOW_BUILD)/9_place.def --plan $(FLOW_BUILD)/plan.json

flow-clean:
	rm -rf $(FLOW_BUILD)
