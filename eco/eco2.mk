# ECO 2 on both spared layouts, a metal-only change built from spare cells

ECO2_SRC := build/eco2/src
ECO2_LIBS := $(foreach vt,LVT RVT SLVT,$(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(foreach group,INVBUF_$(vt)_SS_nldm_220122 SIMPLE_$(vt)_SS_nldm_211120 AO_$(vt)_SS_nldm_211120 \
	OA_$(vt)_SS_nldm_211120,$(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group).lib.gz))

.PHONY: spare-pictures eco2-src fast_eco2-src eco2-layout eco2-views eco2-checks eco2-ci fast_eco2-layout fast_eco2-views fast_eco2-checks fast_eco2-ci

# Patched copy of the RTL, model and testbench: ECO 1's patch, then ECO 2's
STAGE_INPUTS_eco2_src := eco/eco1.patch eco/eco1_bench.txt eco/eco2.patch eco/eco2_bench.txt eco/patched_copy.py \
	design.json $(sort $(wildcard rtl/* model/*.py tb/* tests/cases/*/*))
ifeq ($(GRADE),)
$(ECO2_SRC)/design.json: $(STAMPS)/eco2_src.sha256
	$(PYTHON) eco/patched_copy.py --patch eco/eco1.patch --patch eco/eco2.patch --runs eco/eco1_bench.txt \
		--runs eco/eco2_bench.txt --out $(ECO2_SRC)
endif
eco2-src: $(ECO2_SRC)/design.json

# Design description of the grade with ECO 2, at the grade's period
build/fast_eco2/src/design.json: $(ECO2_SRC)/design.json flow/grade_design.py flow/grade_fast.mk
	$(PYTHON) flow/grade_design.py --design $(ECO2_SRC)/design.json --clock clk --period-ns 0.6666 \
		--sdc constraints/ebe_fast_func.sdc constraints/ebe_func_scan_off.sdc --out $@
fast_eco2-src: eco2-src build/fast_eco2/src/design.json

# Resynthesis of the patched RTL, which the sign-off's equivalence compares the changed netlist with
build/eco2/synth/ebe.v: $(ECO2_SRC)/design.json $(SYNTH_SCRIPT) $(FLOW_SDC)
	mkdir -p $(@D)
	$(call synth_run_files,$(@D),$(ECO2_SRC)/rtl/files.f)
	grep -E 'FLOW-040|^cells|^area' $(@D)/synth.log

# One ECO 2 layout: its name, the spared build it starts from, and the flow's constraints
# eco/eco2.py finds the cone by function, writes the change from the nearest unused spares and routes the
# changed nets; the flow's final stage, the GDS and the views follow. No repair pass runs, since a metal-only
# change may add or resize no cell.
STAGE_INPUTS_eco2_edit := eco/eco2.py eco/eco2_query.tcl eco/eco2_apply.tcl eco/spare.py flow/unit_picture.py \
	flow/common.tcl
define eco2_layout
$(1)_ECO2 := build/$(1)

$$($(1)_ECO2)/12_eco.odb $$($(1)_ECO2)/spares_used.csv $$($(1)_ECO2)/scan_chains.txt $$($(1)_ECO2)/spares.csv &: $$(STAMPS)/eco2_edit.sha256 $(2)/13_final.odb $(2)/spares.csv
	mkdir -p $$($(1)_ECO2)
	FLOW_SDC='$(3)' $$(PYTHON) eco/eco2.py --pnr '$$(PNR_RUN)' --start $(2)/13_final.odb --def $(2)/13_final.def \
		--netlist $(2)/final/ebe.v --spef $(2)/final/ebe.spef $$(addprefix --lib ,$$(ECO2_LIBS)) \
		$$(addprefix --lef ,$$(SPARE_LEFS)) --spares $(2)/spares.csv --out $$($(1)_ECO2) --to 12_eco \
		--used $$($(1)_ECO2)/spares_used.csv
	cp $(2)/plan.json $(2)/bumps.csv $(2)/scan_chains.txt $(2)/spares.csv $$($(1)_ECO2)/

$$($(1)_ECO2)/13_final.odb: $$($(1)_ECO2)/12_eco.odb $$(STAMPS)/13_final.sha256
	FLOW_BUILD=$$($(1)_ECO2) FLOW_SDC='$(3)' $$(call pnr_run,flow/final.tcl,$$($(1)_ECO2)/13_final.log)
	grep '^final:' $$($(1)_ECO2)/13_final.log

$$($(1)_ECO2)/final/ebe.gds: $$($(1)_ECO2)/13_final.odb flow/stream.py
	$$(PYTHON) flow/stream.py --def $$($(1)_ECO2)/13_final.def --platform $$(PLATFORM) --gds $$@

$$($(1)_ECO2)/views/ebe.lef $$($(1)_ECO2)/views/ebe_pins.csv &: flow/abstract.tcl $$($(1)_ECO2)/13_final.odb
	mkdir -p $$($(1)_ECO2)/views
	FLOW_BUILD=$$($(1)_ECO2) FLOW_SDC='$(3)' $$(call pnr_run,flow/abstract.tcl,$$($(1)_ECO2)/views/abstract.log)

$$($(1)_ECO2)/views/ebe_views.sdc: $$(firstword $(3))
	mkdir -p $$(@D)
	grep -v '^ *set_driving_cell' $$(firstword $(3)) > $$@

$$($(1)_ECO2)/views/ebe_%.lib: flow/liberty.tcl $$($(1)_ECO2)/13_final.odb $$($(1)_ECO2)/views/ebe_views.sdc
	FLOW_BUILD=$$($(1)_ECO2) FLOW_SDC='$(3)' FLOW_CORNER=$$* FLOW_VIEW_SDC=$$($(1)_ECO2)/views/ebe_views.sdc \
		$$(call pnr_run,flow/liberty.tcl,$$($(1)_ECO2)/views/liberty_$$*.log)

$(1)-layout: $$($(1)_ECO2)/final/ebe.gds $$($(1)_ECO2)/13_final.odb
$(1)-views: $(1)-layout $$($(1)_ECO2)/views/ebe.lef $$(foreach corner,$$(CORNERS),$$($(1)_ECO2)/views/ebe_$$(corner).lib)
endef

$(eval $(call eco2_layout,eco2,build/spare,constraints/ebe_func.sdc))
$(eval $(call eco2_layout,fast_eco2,build/fast_spare,constraints/ebe_fast_func.sdc constraints/ebe_func_scan_off.sdc))

# The project's own checks on an ECO 2 layout, against the RTL patched by both ECOs
eco2-checks: eco2-views eco2-src
	$(MAKE) CHECK_FROM=build/eco2 CHECK_RTL_FILES=$(ECO2_SRC)/rtl/files.f CHECK_BUILD=build/checks_eco2 \
		SIGNOFF_CONFIG=signoff/ebe_eco2.toml $(SPARE_CHECK_LIST)

fast_eco2-checks: fast_eco2-views fast_eco2-src
	$(MAKE) GRADE=fast DESIGN=fast CHECK_FROM=build/fast_eco2 CHECK_RTL_FILES=$(ECO2_SRC)/rtl/files.f \
		CHECK_BUILD=build/checks_fast_eco2 SIGNOFF_CONFIG=signoff/ebe_fast_eco2.toml $(SPARE_CHECK_LIST)

# Continuous integration: each ECO 2 layout through routing, its early sign-off run and the floorplan check
eco2-ci: eco2-layout eco2-src build/eco2/synth/ebe.v
	$(SIGNOFF) run signoff/ebe_eco2.toml --early build/eco2/13_final.def --out build/eco2/early
	$(MAKE) CHECK_FROM=build/eco2 CHECK_BUILD=build/checks_eco2 check-floorplan-spare

fast_eco2-ci: fast_eco2-layout fast_eco2-src build/eco2/synth/ebe.v
	$(SIGNOFF) run signoff/ebe_fast_eco2.toml --early build/fast_eco2/13_final.def --out build/fast_eco2/early
	$(MAKE) CHECK_FROM=build/fast_eco2 CHECK_BUILD=build/checks_fast_eco2 check-floorplan-spare

# Pictures of the spares over the units with those that ECO 2 uses, for the run records
SPARE_PICTURE_RUN ?= local
spare-pictures: eco2-layout fast_eco2-layout
	$(PYTHON) eco/spare_picture.py --def build/eco2/13_final.def --spares build/eco2/spares.csv \
		--used build/eco2/spares_used.csv $(addprefix --lef ,$(SPARE_LEFS)) \
		--title "Release 1.2 with ECO 2, run $(SPARE_PICTURE_RUN)" --png runs/spare_cells.png
	$(PYTHON) eco/spare_picture.py --def build/fast_eco2/13_final.def --spares build/fast_eco2/spares.csv \
		--used build/fast_eco2/spares_used.csv $(addprefix --lef ,$(SPARE_LEFS)) \
		--title "1.5 GHz grade with ECO 2, run $(SPARE_PICTURE_RUN)" --png runs/fast_spare_cells.png
