# BIST result ECO from spares: the BIST result patch as a metal-only change of the compact design and of release
# 1.4's two designs, each on its released routed database

BIST_SPARE_SYNTH := build/bist_result/synth
BIST_SPARE_FAST_DESIGN := build/bist_result/fast/design.json

.PHONY: bist-spare-synth

# The rules run in the top-level make alone; a design's own make reads the files that they wrote
ifeq ($(GRADE),)
# Resynthesis of the patched RTL, which the sign-off's equivalence compares each changed netlist with
$(BIST_SPARE_SYNTH)/ebe.v: $(BIST_RESULT_SRC)/design.json $(SYNTH_SCRIPT) $(FLOW_SDC)
	mkdir -p $(@D)
	$(call synth_run_files,$(@D),$(BIST_RESULT_SRC)/rtl/files.f)
	grep -E 'FLOW-040|^cells|^area' $(@D)/synth.log
bist-spare-synth: $(BIST_SPARE_SYNTH)/ebe.v

# Design description of the patched RTL at the grade's period
$(BIST_SPARE_FAST_DESIGN): $(BIST_RESULT_SRC)/design.json flow/grade_design.py
	$(PYTHON) flow/grade_design.py --design $(BIST_RESULT_SRC)/design.json --clock clk --period-ns 0.6666 \
		--sdc constraints/ebe_fast_func.sdc constraints/ebe_func_scan_off.sdc --out $@

# One layout with the ECO: its name, the released build it starts from, the flow's function constraints, and
# whether ECO 2 took spares of it before
# eco/bist_spare.py takes the nearest unused spares, rewires them and moves two pins of frozen cells, and the
# changed nets are routed again; the flow's final stage, the GDS and the views follow. No repair pass runs,
# since a metal-only change may add or resize no cell.
STAGE_INPUTS_bist_spare_edit := eco/bist_spare.py eco/query.tcl eco/bist_spare_apply.tcl flow/common.tcl
define bist_spare_layout
$(1)_BIST := build/bist_$(1)

$$($(1)_BIST)/12_eco.odb $$($(1)_BIST)/spares_used.csv &: $$(STAMPS)/bist_spare_edit.sha256 $(2)/13_final.odb
	mkdir -p $$($(1)_BIST)
	$$(PYTHON) eco/bist_spare.py --pnr '$$(PNR_RUN)' --start $(2)/13_final.odb --spares $(2)/spares.csv \
		--out $$($(1)_BIST) --to 12_eco --used $$($(1)_BIST)/spares_used.csv \
		$(if $(4),--used-before $(2)/spares_used.csv)
	cp $$(wildcard $$(addprefix $(2)/,plan.json bumps.csv bumps.tcl scan_chains.txt spares.csv \
		power_sources.toml)) $$($(1)_BIST)/

$$($(1)_BIST)/scan_chains.txt $$($(1)_BIST)/spares.csv $$($(1)_BIST)/plan.json: $$($(1)_BIST)/12_eco.odb
	test -f $$@

$$($(1)_BIST)/13_final.odb: $$($(1)_BIST)/12_eco.odb $$(STAMPS)/13_final.sha256
	FLOW_BUILD=$$($(1)_BIST) FLOW_SDC='$(3)' $$(call pnr_run,flow/final.tcl,$$($(1)_BIST)/13_final.log)
	grep '^final:' $$($(1)_BIST)/13_final.log

$$($(1)_BIST)/final/ebe.gds: $$($(1)_BIST)/13_final.odb flow/stream.py
	$$(PYTHON) flow/stream.py --def $$($(1)_BIST)/13_final.def --platform $$(PLATFORM) --gds $$@

$$($(1)_BIST)/views/ebe.lef $$($(1)_BIST)/views/ebe_pins.csv &: flow/abstract.tcl $$($(1)_BIST)/13_final.odb
	mkdir -p $$($(1)_BIST)/views
	FLOW_BUILD=$$($(1)_BIST) FLOW_SDC='$(3)' $$(call pnr_run,flow/abstract.tcl,$$($(1)_BIST)/views/abstract.log)

$$($(1)_BIST)/views/ebe_views.sdc: $$(firstword $(3))
	mkdir -p $$(@D)
	grep -v '^ *set_driving_cell' $$(firstword $(3)) > $$@

# Liberty of each corner, one session a corner
$$($(1)_BIST)/views/ebe_%.lib: flow/liberty.tcl $$($(1)_BIST)/13_final.odb $$($(1)_BIST)/views/ebe_views.sdc
	FLOW_BUILD=$$($(1)_BIST) FLOW_SDC='$(3)' FLOW_CORNER=$$* FLOW_VIEW_SDC=$$($(1)_BIST)/views/ebe_views.sdc \
		$$(call pnr_run,flow/liberty.tcl,$$($(1)_BIST)/views/liberty_$$*.log)

bist_$(1)-layout: $$($(1)_BIST)/final/ebe.gds $$($(1)_BIST)/13_final.odb $$(BIST_SPARE_SYNTH)/ebe.v
bist_$(1)-views: bist_$(1)-layout $$($(1)_BIST)/views/ebe.lef \
	$$(foreach corner,$$(CORNERS),$$($(1)_BIST)/views/ebe_$$(corner).lib)
.PHONY: bist_$(1)-layout bist_$(1)-views
endef

$(eval $(call bist_spare_layout,compact,build/compact,constraints/ebe_func.sdc))
$(eval $(call bist_spare_layout,eco2,build/eco2,constraints/ebe_func.sdc,eco2))
$(eval $(call bist_spare_layout,fast_eco2,build/fast_eco2,constraints/ebe_fast_func.sdc constraints/ebe_func_scan_off.sdc,eco2))
endif

.PHONY: bist-result-fast-src bist_compact-checks bist_eco2-checks bist_fast_eco2-checks bist_compact-spare-reach
bist-result-fast-src: bist-result-src $(BIST_SPARE_FAST_DESIGN)

# The project's own checks on each layout with the ECO, against the patched RTL and its resynthesis, with the
# compact design's bad inputs and the reach of its spares, and the spare checks of release 1.4's designs
bist_spare_check_settings = CHECK_FROM=$(1) CHECK_RTL_FILES=$(BIST_RESULT_SRC)/rtl/files.f \
	CHECK_SYNTH=$(BIST_SPARE_SYNTH)/ebe.v CHECK_SPARES_USED=$(1)/spares_used.csv
bist_compact-spare-reach: build/bist_compact/13_final.odb
	$(PYTHON) flow/spares.py --reach --def build/bist_compact/13_final.def \
		$(addprefix --lef ,$(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(PLAN_LEFS)) --list build/bist_compact/spares.csv

bist_compact-checks: bist_compact-views compact-views bist-result-src
	$(COMPACT_MAKE) CHECK_BUILD=build/checks_bist_compact $(call bist_spare_check_settings,build/bist_compact) \
		SIGNOFF_CONFIG=signoff/ebe_compact.toml $(COMPACT_CHECK_LIST)
	$(MAKE) bist_compact-spare-reach

bist_eco2-checks: bist_eco2-views bist-result-src
	$(MAKE) CHECK_BUILD=build/checks_bist_eco2 $(call bist_spare_check_settings,build/bist_eco2) \
		SIGNOFF_CONFIG=signoff/ebe_eco2.toml $(SPARE_CHECK_LIST)

bist_fast_eco2-checks: bist_fast_eco2-views bist-result-fast-src
	$(MAKE) GRADE=fast DESIGN=fast CHECK_BUILD=build/checks_bist_fast_eco2 \
		$(call bist_spare_check_settings,build/bist_fast_eco2) SIGNOFF_CONFIG=signoff/ebe_fast_eco2.toml \
		$(SPARE_CHECK_LIST)

# Mask layers that the ECO changes, each layout's GDS against its start's, for the run record
.PHONY: bist-spare-masks
bist-spare-masks: bist_compact-layout bist_eco2-layout bist_fast_eco2-layout
	$(PYTHON) eco/compare_layers.py --before build/compact/final/ebe.gds --after build/bist_compact/final/ebe.gds \
		--layers $(PLATFORM)/KLayout/asap7.lyp --out build/bist_compact/layers.csv
	$(PYTHON) eco/compare_layers.py --before build/eco2/final/ebe.gds --after build/bist_eco2/final/ebe.gds \
		--layers $(PLATFORM)/KLayout/asap7.lyp --out build/bist_eco2/layers.csv
	$(PYTHON) eco/compare_layers.py --before build/fast_eco2/final/ebe.gds \
		--after build/bist_fast_eco2/final/ebe.gds --layers $(PLATFORM)/KLayout/asap7.lyp \
		--out build/bist_fast_eco2/layers.csv

# Setup and hold slack at the loads of the ECO's nets in each layout, for the run record
BIST_SPARE_NETS := bist_spare_done_d bist_spare_old_and_no_rise_n bist_spare_request bist_spare_history0 \
	bist_spare_request_not_history0 bist_spare_history_qn1 bist_spare_settled
.PHONY: bist-spare-timing
bist-spare-timing: bist_compact-layout bist_eco2-layout bist_fast_eco2-layout
	for design in compact eco2 fast_eco2; do \
		sdc='constraints/ebe_func.sdc'; [ $$design = fast_eco2 ] && sdc='constraints/ebe_fast_func.sdc constraints/ebe_func_scan_off.sdc'; \
		FLOW_BUILD=build/bist_$$design FLOW_SDC="$$sdc" ECO_DB=build/bist_$$design/13_final.odb \
		ECO_SPEF=build/bist_$$design/final/ebe.spef ECO_NETS='$(BIST_SPARE_NETS)' \
		ECO_QUERY_OUT=build/bist_$$design/bist_spare/timing.csv \
		$(PNR_RUN) -log build/bist_$$design/bist_spare/timing.log eco/bist_spare_timing.tcl > /dev/null 2>&1 \
		|| { tail -20 build/bist_$$design/bist_spare/timing.log; exit 1; }; \
		echo "$$design:"; grep '^bist_spare_timing:' build/bist_$$design/bist_spare/timing.log; \
	done

# Pictures of the spares over the units with those that the ECO takes, for the run record
BIST_SPARE_PICTURE_RUN ?= local
.PHONY: bist-spare-pictures
bist-spare-pictures: bist_compact-layout bist_fast_eco2-layout
	$(PYTHON) eco/spare_picture.py --def build/bist_compact/13_final.def --spares build/bist_compact/spares.csv \
		--used build/bist_compact/spares_used.csv --used-eco "BIST result" --used-label "of the BIST result ECO" \
		--no-join $(addprefix --lef ,$(SPARE_LEFS)) \
		--title "Compact design, run $(BIST_SPARE_PICTURE_RUN)" \
		--png runs/bist_spare_compact.png
	$(PYTHON) eco/spare_picture.py --def build/bist_fast_eco2/13_final.def \
		--spares build/bist_fast_eco2/spares.csv --used build/bist_fast_eco2/spares_used.csv \
		--used-eco "BIST result" --used-label "of the BIST result ECO" --no-join $(addprefix --lef ,$(SPARE_LEFS)) \
		--title "1.5 GHz grade with ECO 2, run $(BIST_SPARE_PICTURE_RUN)" \
		--png runs/bist_spare_fast.png
