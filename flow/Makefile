# Layout flow of ebe

include flow/config.mk
include tools/tools.mk
include flow/pictures.mk

export FLOW_BUILD FLOW_THREADS FLOW_SDC FLOW_HOME LANES FLOW_GRADE_TCL FLOW_DISTANCE_MASTER

PLATFORM := $(FLOW_HOME)/platforms/asap7
PLATFORM_LEF := $(PLATFORM)/lef
PLAN_LEFS := $(foreach vt,R L SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_LEF)/fakeram7_128x64.lef $(PLATFORM_LEF)/fakeregfile_128x64.lef
RTL_SOURCES := $(shell cat $(RTL_FILES) 2>/dev/null | grep -v '^ *[#/+]')
FLOW_COMMON := flow/common.tcl $(FLOW_SDC) $(FLOW_GRADE_TCL)
STAMPS := $(FLOW_BUILD)/stamps
VIEWS := $(FLOW_BUILD)/views
FINAL := $(FLOW_BUILD)/final
CORNERS := slow typical fast

.PHONY: flow-synth flow-floorplan flow-place flow-picture flow-early flow-grade-design flow-check flow-check-test flow-cts \
	flow-global-route flow-route flow-eco flow-final flow-gds flow-summary-check flow-summary-check-test flow-ci \
	flow-macro-views flow-abstract flow-liberty flow-views flow-readme-picture flow-clean FORCE

flow-synth: $(FLOW_BUILD)/synth/ebe.v
flow-floorplan: $(FLOW_BUILD)/5_grid.odb
flow-place: $(FLOW_BUILD)/9_place.odb $(FLOW_BUILD)/place.png
flow-picture: $(FLOW_BUILD)/place.png
flow-cts: $(FLOW_BUILD)/10_cts.odb
flow-global-route: $(FLOW_BUILD)/11_global_route.odb
flow-route: $(FLOW_BUILD)/12_route.odb
flow-eco: $(FLOW_BUILD)/12_eco.odb
flow-final: $(FLOW_BUILD)/13_final.odb
flow-gds: $(FINAL)/ebe.gds
flow-macro-views: $(VIEWS)/macros.stamp
flow-abstract: $(VIEWS)/ebe.lef $(VIEWS)/ebe_pins.csv
flow-liberty: $(foreach corner,$(CORNERS),$(VIEWS)/ebe_$(corner).lib)
flow-views: flow-gds flow-abstract flow-liberty flow-macro-views

# Content stamps
# A stage runs again when the content of its own inputs changes, not their dates, so that a new checkout beside
# a kept build folder redoes nothing. Each stamp is rewritten only when its hash changes.
$(STAMPS)/%.sha256: FORCE
	@$(PYTHON) flow/stamp.py $@ $(STAGE_INPUTS_$*) --setting '$(STAGE_SETTINGS_$*)'

STAGE_INPUTS_synth := $(RTL_FILES) $(RTL_SOURCES) $(FLOW_SYNTH_SCRIPT) $(FLOW_SYNTH_SOURCES) $(FLOW_SDC)
STAGE_SETTINGS_synth := LANES=$(LANES) SYNTH_EFFORT=$(SYNTH_EFFORT)
STAGE_INPUTS_plan := flow/floorplan.py flow/pins.py flow/bumps.py
STAGE_SETTINGS_plan := LANES=$(LANES) FROZEN_DIE=$(FROZEN_DIE) PLAN_OPTIONS=$(PLAN_OPTIONS) BUMP_OPTIONS=$(BUMP_OPTIONS)
$(foreach stage,2_floorplan:floorplan 3_pins:pins 4_taps:taps 5_grid:grid 6_scan:scan_swap \
	7_global_place:global_place 8_stitch:scan_stitch 9_place:place 10_cts:cts 11_global_route:global_route \
	12_route:route 13_final:final,\
	$(eval STAGE_INPUTS_$(word 1,$(subst :, ,$(stage))) := flow/$(word 2,$(subst :, ,$(stage))).tcl $(FLOW_COMMON)))
STAGE_INPUTS_10_cts += flow/scan_order.tcl flow/shift_hold.tcl $(FLOW_SHIFT_SDC)
STAGE_INPUTS_12_eco := flow/eco.tcl $(FLOW_COMMON) $(FLOW_SHIFT_SDC)
STAGE_SETTINGS_12_eco := ECO_SETUP_MARGIN_PS=$(ECO_SETUP_MARGIN_PS) ECO_HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) \
	ECO_FAST_HOLD_MARGIN_PS=$(ECO_FAST_HOLD_MARGIN_PS)

# Synthesis
$(FLOW_BUILD)/synth/ebe.v: $(STAMPS)/synth.sha256
	mkdir -p $(@D)
	$(call synth_run,$(@D))
	grep -E 'FLOW-040|^cells|^area' $(@D)/synth.log

# Outline, macro plan, pins and bump map
$(FLOW_BUILD)/plan.tcl: $(FLOW_BUILD)/synth/ebe.v $(STAMPS)/plan.sha256
	$(PYTHON) flow/floorplan.py --netlist $< $(foreach lef,$(PLAN_LEFS),--lef $(lef)) \
		--lanes $(LANES) $(if $(FROZEN_DIE),--frozen-die $(FROZEN_DIE)) $(PLAN_OPTIONS) --json $(FLOW_BUILD)/plan.json \
		--tcl $@

$(FLOW_BUILD)/pins.tcl: $(FLOW_BUILD)/plan.tcl
	$(PYTHON) flow/pins.py --plan $(FLOW_BUILD)/plan.json --tcl $@

$(FLOW_BUILD)/bumps.tcl: $(FLOW_BUILD)/plan.tcl
	$(PYTHON) flow/bumps.py --plan $(FLOW_BUILD)/plan.json --tcl $@ --csv $(FLOW_BUILD)/bumps.csv $(BUMP_OPTIONS)

# Layout stages, each from the database of the one before
$(FLOW_BUILD)/2_floorplan.odb: $(STAMPS)/2_floorplan.sha256 $(FLOW_BUILD)/plan.tcl
	$(call pnr_run,flow/floorplan.tcl,$(FLOW_BUILD)/2_floorplan.log)

PIN_PLACES := $(if $(PIN_REFERENCE_DEF),$(FLOW_BUILD)/pin_places.tcl)
$(FLOW_BUILD)/3_pins.odb: $(STAMPS)/3_pins.sha256 $(FLOW_BUILD)/2_floorplan.odb $(FLOW_BUILD)/pins.tcl $(PIN_PLACES)
	$(call pnr_run,flow/pins.tcl,$(FLOW_BUILD)/3_pins.log)

# Pin places of a reference layout, which a speed grade takes over and a derivative moves onto its own outline
# The script and the reference count by content, so that a new checkout or a rebuilt reference with the same
# pins redoes nothing.
STAGE_INPUTS_pin_places := flow/pin_places.py $(PIN_REFERENCE_DEF) $(PIN_REFERENCE_PLAN)
STAGE_SETTINGS_pin_places := PIN_OPTIONS=$(PIN_OPTIONS)
$(FLOW_BUILD)/pin_places.tcl: $(STAMPS)/pin_places.sha256 $(if $(PIN_REFERENCE_PLAN),$(FLOW_BUILD)/plan.tcl) \
		| $(PIN_REFERENCE_DEF)
	$(PYTHON) flow/pin_places.py --def $(PIN_REFERENCE_DEF) --tcl $@ \
		$(if $(PIN_REFERENCE_PLAN),--plan $(PIN_REFERENCE_PLAN) --onto $(FLOW_BUILD)/plan.json) $(PIN_OPTIONS)

$(FLOW_BUILD)/4_taps.odb: $(STAMPS)/4_taps.sha256 $(FLOW_BUILD)/3_pins.odb
	$(call pnr_run,flow/taps.tcl,$(FLOW_BUILD)/4_taps.log)

$(FLOW_BUILD)/5_grid.odb: $(STAMPS)/5_grid.sha256 $(FLOW_BUILD)/4_taps.odb $(FLOW_BUILD)/bumps.tcl
	$(call pnr_run,flow/grid.tcl,$(FLOW_BUILD)/5_grid.log)

# Spare cells of a design whose flow places them, written from the floorplanned layout
SPARE_PLACES := $(if $(FLOW_SPARES),$(FLOW_BUILD)/spares.tcl)
STAGE_INPUTS_spares := flow/spares.py eco/spare.py flow/unit_picture.py
$(FLOW_BUILD)/spares.tcl $(FLOW_BUILD)/spares.csv &: $(STAMPS)/spares.sha256 $(FLOW_BUILD)/5_grid.odb
	$(PYTHON) flow/spares.py --def $(FLOW_BUILD)/5_grid.def $(addprefix --lef ,$(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
		$(PLAN_LEFS)) --blockages $(FLOW_BUILD)/plan.json --list $(FLOW_BUILD)/spares.csv --tcl $(FLOW_BUILD)/spares.tcl

$(FLOW_BUILD)/6_scan.odb: $(STAMPS)/6_scan.sha256 $(FLOW_BUILD)/5_grid.odb $(SPARE_PLACES)
	$(call pnr_run,flow/scan_swap.tcl,$(FLOW_BUILD)/6_scan.log)

$(FLOW_BUILD)/7_global_place.odb: $(STAMPS)/7_global_place.sha256 $(FLOW_BUILD)/6_scan.odb
	$(call pnr_run,flow/global_place.tcl,$(FLOW_BUILD)/7_global_place.log)

$(FLOW_BUILD)/8_stitch.odb: $(STAMPS)/8_stitch.sha256 $(FLOW_BUILD)/7_global_place.odb
	$(call pnr_run,flow/scan_stitch.tcl,$(FLOW_BUILD)/8_stitch.log)

# Chain order, written by the stitching stage and again, by clock leaf, by the clock tree stage
$(FLOW_BUILD)/scan_chains.txt: $(FLOW_BUILD)/10_cts.odb
	test -f $@

$(FLOW_BUILD)/9_place.odb: $(STAMPS)/9_place.sha256 $(FLOW_BUILD)/8_stitch.odb
	$(call pnr_run,flow/place.tcl,$(FLOW_BUILD)/9_place.log)

# Clock trees, then hold repair under the scan shift constraints on the same database
$(FLOW_BUILD)/10_cts.odb: $(STAMPS)/10_cts.sha256 $(FLOW_BUILD)/9_place.odb
	$(call pnr_run,flow/cts.tcl,$(FLOW_BUILD)/10_cts.log)
	FLOW_SDC=$(FLOW_SHIFT_SDC) $(call pnr_run,flow/shift_hold.tcl,$(FLOW_BUILD)/10_shift_hold.log)

$(FLOW_BUILD)/11_global_route.odb: $(STAMPS)/11_global_route.sha256 $(FLOW_BUILD)/10_cts.odb
	$(call pnr_run,flow/global_route.tcl,$(FLOW_BUILD)/11_global_route.log)

$(FLOW_BUILD)/12_route.odb: $(STAMPS)/12_route.sha256 $(FLOW_BUILD)/11_global_route.odb
	$(call pnr_run,flow/route.tcl,$(FLOW_BUILD)/12_route.log)

# Post-route ECO on extracted wires, scan shift first and function last, so that function timing is the last
# that a repair answers: each mode with SS and FF together, then its hold with FF alone, as sign-off times it
ECO_ENV = FLOW_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN_PS) FLOW_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN_PS)
ECO_FAST_ENV = FLOW_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN_PS) FLOW_ECO_HOLD_MARGIN=$(ECO_FAST_HOLD_MARGIN_PS) \
	FLOW_ECO_CORNERS=fast
ECO_LOGS = $(addprefix $(FLOW_BUILD)/,12_eco_shift.log 12_eco_func.log 12_eco_shift_ff.log 12_eco_func_ff.log)
$(FLOW_BUILD)/12_eco.odb: $(STAMPS)/12_eco.sha256 $(FLOW_BUILD)/12_route.odb
	$(ECO_ENV) FLOW_ECO_MODE=shift FLOW_ECO_FROM=12_route FLOW_ECO_TO=12_eco_shift FLOW_SDC=$(FLOW_SHIFT_SDC) \
		$(call pnr_run,flow/eco.tcl,$(FLOW_BUILD)/12_eco_shift.log)
	$(ECO_ENV) FLOW_ECO_MODE=func FLOW_ECO_FROM=12_eco_shift FLOW_ECO_TO=12_eco_func \
		$(call pnr_run,flow/eco.tcl,$(FLOW_BUILD)/12_eco_func.log)
	$(ECO_FAST_ENV) FLOW_ECO_MODE=shift FLOW_ECO_FROM=12_eco_func FLOW_ECO_TO=12_eco_shift_ff FLOW_SDC=$(FLOW_SHIFT_SDC) \
		$(call pnr_run,flow/eco.tcl,$(FLOW_BUILD)/12_eco_shift_ff.log)
	$(ECO_FAST_ENV) FLOW_ECO_MODE=func FLOW_ECO_FROM=12_eco_shift_ff FLOW_ECO_TO=12_eco \
		$(call pnr_run,flow/eco.tcl,$(FLOW_BUILD)/12_eco_func_ff.log)
	grep -h '^eco:' $(ECO_LOGS)

# Final database, netlist, constraints, parasitics and summary
$(FLOW_BUILD)/13_final.odb: $(STAMPS)/13_final.sha256 $(FLOW_BUILD)/12_eco.odb
	$(call pnr_run,flow/final.tcl,$(FLOW_BUILD)/13_final.log)
	grep '^final:' $(FLOW_BUILD)/13_final.log

# GDS, merged by KLayout with the kit's cell layouts
$(FINAL)/ebe.gds: $(FLOW_BUILD)/13_final.odb flow/stream.py
	$(PYTHON) flow/stream.py --def $(FLOW_BUILD)/13_final.def --platform $(PLATFORM) --gds $@

# Layout picture, drawn by OpenROAD from the DEF
$(FLOW_BUILD)/place.png: flow/picture.tcl $(FLOW_BUILD)/9_place.odb
	FLOW_DEF=$(FLOW_BUILD)/9_place.def FLOW_IMAGE=$@ FLOW_WIDTH=1600 QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_splash -exit flow/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1 \
		|| (tail -20 $(FLOW_BUILD)/picture.log; exit 1)

# Small picture for the README, from the final layout if there is one, else the placed one
PICTURE_DEF = $(firstword $(wildcard $(FLOW_BUILD)/13_final.def) $(FLOW_BUILD)/9_place.def)
flow-readme-picture:
	FLOW_DEF=$(PICTURE_DEF) FLOW_IMAGE=$(FLOW_BUILD)/readme.png FLOW_WIDTH=800 FLOW_HIDE_SIGNALS=1 \
		QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_splash -exit flow/picture.tcl > $(FLOW_BUILD)/readme_picture.log 2>&1 \
		|| (tail -20 $(FLOW_BUILD)/readme_picture.log; exit 1)
	$(CONVERT) $(FLOW_BUILD)/readme.png -colors 64 PNG8:doc/ebe_layout.png
	@echo "flow-readme-picture: doc/ebe_layout.png from $(PICTURE_DEF)"

# Constraints and taps on the placed layout
flow-early: $(FLOW_BUILD)/9_place.odb $(VIEWS)/macros.stamp $(EARLY_INPUTS)
	signoff run $(EARLY_CONFIG) --early $(FLOW_BUILD)/9_place.def --out $(FLOW_BUILD)/early

# Design description of a speed grade, from that of the RTL it takes
flow-grade-design: $(FLOW_BUILD)/src/design.json

$(FLOW_BUILD)/src/design.json: $(GRADE_DESIGN) flow/grade_design.py $(GRADE_SETTINGS)
	$(if $(GRADE_DESIGN),,@echo "flow-grade-design: no speed grade given (GRADE=...)"; exit 1)
	$(PYTHON) flow/grade_design.py --design $(GRADE_DESIGN) --clock clk --period-ns $(GRADE_PERIOD_NS) \
		--sdc $(FLOW_SDC) --out $@

# Floorplan targets on the placed layout, with the spares on their sites where the flow places them
FLOW_CHECK_SPARE_OPTIONS = $(if $(FLOW_SPARES),--spares $(FLOW_BUILD)/spares.csv --spare-clocked)
flow-check: $(FLOW_BUILD)/9_place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_BUILD)/9_place.def --plan $(FLOW_BUILD)/plan.json \
		$(if $(FROZEN_DIE),--frozen $(FROZEN_DIE)) $(FLOW_CHECK_SPARE_OPTIONS)

# The floorplan check must fail on spoiled copies of the placed layout
flow-check-test: $(FLOW_BUILD)/9_place.odb
	$(PYTHON) scripts/test_check_floorplan.py --def $(FLOW_BUILD)/9_place.def --plan $(FLOW_BUILD)/plan.json \
		$(if $(FROZEN_DIE),--frozen $(FROZEN_DIE)) $(FLOW_CHECK_SPARE_OPTIONS)

# Router violations, wiring, supplies, placement and slack of the final stage against the open items
flow-summary-check: $(FLOW_BUILD)/13_final.odb
	$(PYTHON) scripts/check_flow.py --summary $(FLOW_BUILD)/reports/route_summary.json --pending signoff/pending

# The flow check must fail on spoiled summaries
flow-summary-check-test: $(FLOW_BUILD)/13_final.odb
	$(PYTHON) scripts/test_check_flow.py --summary $(FLOW_BUILD)/reports/route_summary.json --pending signoff/pending

# Flow at full size through detailed routing, with its checks
flow-ci: flow-final flow-summary-check flow-summary-check-test flow-check flow-check-test

# Run-time macro views without power, for the sign-off's power analysis
$(VIEWS)/macros.stamp: flow/macro_views.py
	$(PYTHON) flow/macro_views.py --lib-dir $(PLATFORM)/lib/NLDM --out $(VIEWS) $(sort fakeram7_128x64 $(FLOW_DISTANCE_MASTER))
	touch $@

# Abstract and pin order of the block
$(VIEWS)/ebe.lef $(VIEWS)/ebe_pins.csv &: flow/abstract.tcl $(FLOW_BUILD)/13_final.odb
	mkdir -p $(VIEWS)
	$(call pnr_run,flow/abstract.tcl,$(VIEWS)/abstract.log)

# Liberty views, one session a corner, from constraints without the driving cells
$(VIEWS)/ebe_views.sdc: $(FLOW_SDC)
	mkdir -p $(VIEWS)
	grep -v '^ *set_driving_cell' $< > $@

$(VIEWS)/ebe_%.lib: flow/liberty.tcl $(FLOW_BUILD)/13_final.odb $(VIEWS)/ebe_views.sdc
	FLOW_CORNER=$* FLOW_VIEW_SDC=$(VIEWS)/ebe_views.sdc $(call pnr_run,flow/liberty.tcl,$(VIEWS)/liberty_$*.log)

flow-clean:
	rm -rf $(FLOW_BUILD)
