# Spare cells on the routed databases of both designs that ship

SPARE_LEFS := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(PLAN_LEFS)
STAGE_INPUTS_spare_edit := eco/spare.py eco/spare_apply.tcl flow/unit_picture.py flow/common.tcl

.PHONY: spare-layout spare-views spare-checks spare-ci fast_spare-layout fast_spare-views fast_spare-checks fast_spare-ci

# One spared layout: its name, the released build it starts from, the design's title, and the flow's constraints
# Spares go in by eco/spare.py, which writes the stage the flow's final stage reads; the final stage, the GDS and
# the views follow as for ECO 1.
define spare_layout
$(1)_SPARE := build/$(1)
$(1)_SPARE_SDC := $(4)

$$($(1)_SPARE)/12_eco.odb $$($(1)_SPARE)/spares.csv $$($(1)_SPARE)/scan_chains.txt &: $$(STAMPS)/spare_edit.sha256 $(2)/13_final.odb
	mkdir -p $$($(1)_SPARE)
	$$(PYTHON) eco/spare.py --pnr '$$(PNR_RUN)' --start $(2)/13_final.odb --def $(2)/13_final.def \
		$$(addprefix --lef ,$$(SPARE_LEFS)) --out $$($(1)_SPARE) --to 12_eco --list $$($(1)_SPARE)/spares.csv \
		--design '$(3)'
	cp $(2)/plan.json $(2)/bumps.csv $(2)/scan_chains.txt $$($(1)_SPARE)/

$$($(1)_SPARE)/13_final.odb: $$($(1)_SPARE)/12_eco.odb $$(STAMPS)/13_final.sha256
	FLOW_BUILD=$$($(1)_SPARE) FLOW_SDC='$(4)' $$(call pnr_run,flow/final.tcl,$$($(1)_SPARE)/13_final.log)
	grep '^final:' $$($(1)_SPARE)/13_final.log

$$($(1)_SPARE)/final/ebe.gds: $$($(1)_SPARE)/13_final.odb flow/stream.py
	$$(PYTHON) flow/stream.py --def $$($(1)_SPARE)/13_final.def --platform $$(PLATFORM) --gds $$@

$$($(1)_SPARE)/views/ebe.lef $$($(1)_SPARE)/views/ebe_pins.csv &: flow/abstract.tcl $$($(1)_SPARE)/13_final.odb
	mkdir -p $$($(1)_SPARE)/views
	FLOW_BUILD=$$($(1)_SPARE) FLOW_SDC='$(4)' $$(call pnr_run,flow/abstract.tcl,$$($(1)_SPARE)/views/abstract.log)

$$($(1)_SPARE)/views/ebe_views.sdc: $$(firstword $(4))
	mkdir -p $$(@D)
	grep -v '^ *set_driving_cell' $$(firstword $(4)) > $$@

$$($(1)_SPARE)/views/ebe_%.lib: flow/liberty.tcl $$($(1)_SPARE)/13_final.odb $$($(1)_SPARE)/views/ebe_views.sdc
	FLOW_BUILD=$$($(1)_SPARE) FLOW_SDC='$(4)' FLOW_CORNER=$$* FLOW_VIEW_SDC=$$($(1)_SPARE)/views/ebe_views.sdc \
		$$(call pnr_run,flow/liberty.tcl,$$($(1)_SPARE)/views/liberty_$$*.log)

$(1)-layout: $$($(1)_SPARE)/final/ebe.gds $$($(1)_SPARE)/13_final.odb
$(1)-views: $(1)-layout $$($(1)_SPARE)/views/ebe.lef $$(foreach corner,$$(CORNERS),$$($(1)_SPARE)/views/ebe_$$(corner).lib)
endef

$(eval $(call spare_layout,spare,$(ECO1_BUILD),release 1.2,constraints/ebe_func.sdc))
$(eval $(call spare_layout,fast_spare,build/fast,the 1.5 GHz grade,constraints/ebe_fast_func.sdc constraints/ebe_func_scan_off.sdc))


# The project's own checks on a spared layout: reset, scan shift with the spare flops off the chains, the
# floorplan with every spare on its listed site, insertion delay, layout and equivalence with the RTL it
# carries, and the bad inputs of the scan and floorplan checks
SPARE_CHECK_LIST := check-reset-stage checks-spare checks-spare-bad check-latency check-layout check-equiv-stage
spare-checks: spare-views
	$(MAKE) CHECK_FROM=build/spare CHECK_RTL_FILES=$(ECO1_SRC)/rtl/files.f CHECK_BUILD=build/checks_spare \
		SIGNOFF_CONFIG=signoff/ebe_spare.toml $(SPARE_CHECK_LIST)

fast_spare-checks: fast_spare-views fast-src
	$(MAKE) GRADE=fast DESIGN=fast CHECK_FROM=build/fast_spare CHECK_RTL_FILES=$(ECO1_SRC)/rtl/files.f \
		CHECK_BUILD=build/checks_fast_spare SIGNOFF_CONFIG=signoff/ebe_fast_spare.toml $(SPARE_CHECK_LIST)

# Continuous integration: each spared layout through routing, its early sign-off run and the floorplan check,
# with the bad inputs of the spare rules on release 1.2's
spare-ci: spare-layout eco1-src
	$(SIGNOFF) run signoff/ebe_spare.toml --early build/spare/13_final.def --out build/spare/early
	$(MAKE) CHECK_FROM=build/spare CHECK_BUILD=build/checks_spare check-floorplan-spare check-floorplan-spare-bad

fast_spare-ci: fast_spare-layout fast-src
	$(SIGNOFF) run signoff/ebe_fast_spare.toml --early build/fast_spare/13_final.def --out build/fast_spare/early
	$(MAKE) CHECK_FROM=build/fast_spare CHECK_BUILD=build/checks_fast_spare check-floorplan-spare
