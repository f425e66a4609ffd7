# Short checks of the design and the layout

include tools/checks.mk

# Build folder of the layout under check, its RTL, and the checks' own folder
CHECK_FROM ?= $(FLOW_BUILD)
CHECK_RTL_FILES ?= $(RTL_FILES)
# Synthesized netlist of that RTL, which the reset and equivalence checks also take
CHECK_SYNTH ?= $(CHECK_FROM)/synth/ebe.v
CHECK_RTL_SOURCES = $(shell cat $(CHECK_RTL_FILES) 2>/dev/null | grep -v '^ *[#/+]')
CHECK_BUILD ?= build/checks

# Layout stage under check; the clock tree must be built for the latency
CHECK_STAGE ?= 13_final
CHECK_LATENCY_STAGE ?= $(CHECK_STAGE)
# The spoiled copy has unrouted clock buffers, which extraction refuses, so it is taken before routing
CHECK_LATENCY_BAD_STAGE ?= 10_cts
CHECK_LATENCY_PS ?= 380

# Frozen die as "WIDTH HEIGHT" in um
CHECK_FROZEN ?= $(FROZEN_DIE)

CHECK_CELLS := $(CHECK_BUILD)/cells/cells.f
CHECK_MACROS := macros/fakeram7_128x64.v macros/fakeregfile_128x64.v
CHECK_MODELS = --cells $(CHECK_CELLS) $(addprefix --macro ,$(CHECK_MACROS))
CHECK_NETLIST := $(CHECK_BUILD)/netlist/$(CHECK_STAGE).v
CHECK_LEFS := $(PLAN_LEFS)

# Spare flops, which no chain holds, the one that the bad inputs stitch in, and the list of the spares' sites
CHECK_SPARE_FLOPS ?= spare_*_flop*
CHECK_SPARE_REASON ?= spare flops of the metal-only ECO groups, tied off and on no chain
CHECK_SPARE_OPTIONS_EXTRA ?=
# List of the spares that metal-only ECOs take, whose flops have D and CLK in the logic and SI and SE still tied
CHECK_SPARES_USED ?=
CHECK_SPARE_OPTIONS = --spare-pattern '$(CHECK_SPARE_FLOPS)' --spare-reason '$(CHECK_SPARE_REASON)' $(CHECK_SPARE_OPTIONS_EXTRA) \
	$(if $(CHECK_SPARES_USED),--spare-used $(CHECK_SPARES_USED))
CHECK_SPARE_STITCHED ?= spare_g00_flop0
CHECK_SPARES ?= $(CHECK_FROM)/spares.csv

.PHONY: checks checks-bad check-reset check-reset-rtl check-reset-synth check-reset-stage check-reset-bad \
	check-scan check-scan-bad check-latency check-latency-bad check-layout check-layout-bad \
	check-equiv check-equiv-synth check-equiv-stage check-equiv-bad check-feeds check-feeds-bad \
	checks-spare checks-spare-bad check-scan-spare check-scan-spare-bad check-floorplan-spare check-floorplan-spare-bad

checks: check-reset check-scan check-latency check-layout check-equiv check-feeds

# Each check must fail on its bad inputs
checks-bad: check-reset-bad check-scan-bad check-latency-bad check-layout-bad check-equiv-bad check-feeds-bad

# Cell models and netlists of layout stages
$(CHECK_CELLS): scripts/cell_models.py
	$(PYTHON) scripts/cell_models.py --platform $(FLOW_HOME)/platforms/asap7 --out $(@D)

$(CHECK_BUILD)/netlist/%.v: $(CHECK_FROM)/%.odb scripts/write_netlist.tcl
	mkdir -p $(@D)
	CHECK_DB=$< CHECK_NETLIST=$@ $(call check_pnr,scripts/write_netlist.tcl,$(@:.v=.log),write_netlist)

# Control outputs after reset: RTL, synthesized netlist and the stage's netlist
check-reset: check-reset-rtl check-reset-synth check-reset-stage

check-reset-rtl: $(CHECK_CELLS)
	$(PYTHON) tests/reset_x/run.py --simulate '$(CHECK_SIMULATE)' --rtl $(CHECK_RTL_FILES) $(CHECK_MODELS) \
		--work $(CHECK_BUILD)/reset_x/rtl

check-reset-synth: $(CHECK_CELLS) $(CHECK_SYNTH)
	$(PYTHON) tests/reset_x/run.py --simulate '$(CHECK_SIMULATE)' --netlist $(CHECK_SYNTH) \
		$(CHECK_MODELS) --work $(CHECK_BUILD)/reset_x/synth

check-reset-stage: $(CHECK_CELLS) $(CHECK_NETLIST)
	$(PYTHON) tests/reset_x/run.py --simulate '$(CHECK_SIMULATE)' --netlist $(CHECK_NETLIST) \
		$(CHECK_MODELS) --work $(CHECK_BUILD)/reset_x/$(CHECK_STAGE)

check-reset-bad: $(CHECK_CELLS) $(CHECK_SYNTH)
	$(PYTHON) tests/reset_x/bad_inputs.py --simulate '$(CHECK_SIMULATE)' --rtl $(CHECK_RTL_FILES) \
		--netlist $(CHECK_SYNTH) $(CHECK_MODELS) --work $(CHECK_BUILD)/reset_x/bad

# Control outputs after reset while a frame of the workload and status requests pass, so the clock gates open
.PHONY: check-reset-traffic check-reset-traffic-rtl check-reset-traffic-synth check-reset-traffic-stage \
	check-reset-traffic-bad

check-reset-traffic: check-reset-traffic-rtl check-reset-traffic-synth check-reset-traffic-stage

check-reset-traffic-rtl: $(CHECK_CELLS)
	$(PYTHON) tests/reset_x/run.py --bench traffic --simulate '$(CHECK_SIMULATE)' --rtl $(CHECK_RTL_FILES) \
		$(CHECK_MODELS) --work $(CHECK_BUILD)/reset_x_traffic/rtl

check-reset-traffic-synth: $(CHECK_CELLS) $(CHECK_SYNTH)
	$(PYTHON) tests/reset_x/run.py --bench traffic --simulate '$(CHECK_SIMULATE)' --netlist $(CHECK_SYNTH) \
		$(CHECK_MODELS) --work $(CHECK_BUILD)/reset_x_traffic/synth

check-reset-traffic-stage: $(CHECK_CELLS) $(CHECK_NETLIST)
	$(PYTHON) tests/reset_x/run.py --bench traffic --simulate '$(CHECK_SIMULATE)' --netlist $(CHECK_NETLIST) \
		$(CHECK_MODELS) --work $(CHECK_BUILD)/reset_x_traffic/$(CHECK_STAGE)

# The spoiled clock gate is taken from the stage's netlist, so the search runs through the clock tree
check-reset-traffic-bad: $(CHECK_CELLS) $(CHECK_NETLIST)
	$(PYTHON) tests/reset_x/bad_inputs.py --bench traffic --simulate '$(CHECK_SIMULATE)' --rtl $(CHECK_RTL_FILES) \
		--netlist $(CHECK_NETLIST) $(CHECK_MODELS) --work $(CHECK_BUILD)/reset_x_traffic/bad

# Scan shift through every chain of the stitched netlist
check-scan: $(CHECK_CELLS) $(CHECK_NETLIST) $(CHECK_FROM)/scan_chains.txt
	$(PYTHON) tests/scan_shift/run.py --simulate '$(CHECK_SIMULATE)' --netlist $(CHECK_NETLIST) \
		--chains $(CHECK_FROM)/scan_chains.txt $(CHECK_MODELS) --work $(CHECK_BUILD)/scan_shift/$(CHECK_STAGE)

check-scan-bad: $(CHECK_CELLS) $(CHECK_NETLIST) $(CHECK_FROM)/scan_chains.txt
	$(PYTHON) tests/scan_shift/bad_inputs.py --simulate '$(CHECK_SIMULATE)' --netlist $(CHECK_NETLIST) \
		--chains $(CHECK_FROM)/scan_chains.txt $(CHECK_MODELS) --work $(CHECK_BUILD)/scan_shift/bad

# Scan shift and floorplan of a layout with spare cells, whose spare flops are on no chain
checks-spare: check-scan-spare check-floorplan-spare

checks-spare-bad: check-scan-spare-bad check-floorplan-spare-bad

check-scan-spare: $(CHECK_CELLS) $(CHECK_NETLIST) $(CHECK_FROM)/scan_chains.txt
	$(PYTHON) tests/scan_shift/run.py --simulate '$(CHECK_SIMULATE)' --netlist $(CHECK_NETLIST) \
		--chains $(CHECK_FROM)/scan_chains.txt $(CHECK_MODELS) $(CHECK_SPARE_OPTIONS) \
		--work $(CHECK_BUILD)/scan_shift/spare

check-scan-spare-bad: $(CHECK_CELLS) $(CHECK_NETLIST) $(CHECK_FROM)/scan_chains.txt
	$(PYTHON) tests/scan_shift/bad_inputs.py --simulate '$(CHECK_SIMULATE)' --netlist $(CHECK_NETLIST) \
		--chains $(CHECK_FROM)/scan_chains.txt $(CHECK_MODELS) $(CHECK_SPARE_OPTIONS) \
		--stitch-spare $(CHECK_SPARE_STITCHED) $(if $(CHECK_SPARES_USED),--stitch-used) \
		--work $(CHECK_BUILD)/scan_shift/spare_bad

check-floorplan-spare: $(CHECK_FROM)/$(CHECK_STAGE).odb $(CHECK_SPARES)
	$(PYTHON) scripts/check_floorplan.py --def $(CHECK_FROM)/$(CHECK_STAGE).def --plan $(CHECK_FROM)/plan.json \
		$(if $(CHECK_FROZEN),--frozen $(CHECK_FROZEN)) --spares $(CHECK_SPARES) $(CHECK_SPARE_OPTIONS)

check-floorplan-spare-bad: $(CHECK_FROM)/$(CHECK_STAGE).odb $(CHECK_SPARES)
	$(PYTHON) scripts/test_check_floorplan.py --def $(CHECK_FROM)/$(CHECK_STAGE).def --plan $(CHECK_FROM)/plan.json \
		$(if $(CHECK_FROZEN),--frozen $(CHECK_FROZEN)) --spares $(CHECK_SPARES) $(CHECK_SPARE_OPTIONS) \
		--work $(CHECK_BUILD)/floorplan/spare_bad

# Clock insertion delay at every sink
check-latency: $(CHECK_FROM)/$(CHECK_LATENCY_STAGE).odb scripts/clock_latency.tcl
	mkdir -p $(CHECK_BUILD)/latency
	CHECK_DB=$< CHECK_SDC="$(FLOW_SDC)" CHECK_LATENCY_PS=$(CHECK_LATENCY_PS) FLOW_THREADS=$(CHECK_THREADS) \
		$(call check_pnr,scripts/clock_latency.tcl,$(CHECK_BUILD)/latency/$(CHECK_LATENCY_STAGE).log,clock_latency)

check-latency-bad: $(FLOW_BUILD)/$(CHECK_LATENCY_BAD_STAGE).odb scripts/clock_latency.tcl scripts/clock_latency_spoil.tcl
	mkdir -p $(CHECK_BUILD)/latency/bad
	CHECK_DB=$< CHECK_SPOILED_DB=$(CHECK_BUILD)/latency/bad/spoiled.odb FLOW_THREADS=$(CHECK_THREADS) \
		$(call check_pnr,scripts/clock_latency_spoil.tcl,$(CHECK_BUILD)/latency/bad/spoil.log,clock_latency_spoil)
	if CHECK_DB=$(CHECK_BUILD)/latency/bad/spoiled.odb CHECK_SDC="$(FLOW_SDC)" CHECK_LATENCY_PS=$(CHECK_LATENCY_PS) \
		FLOW_THREADS=$(CHECK_THREADS) $(call check_pnr,scripts/clock_latency.tcl,$(CHECK_BUILD)/latency/bad/check.log,clock_latency); \
	then echo "clock_latency_bad: FAIL the late macro clock was not caught"; exit 1; \
	elif grep -q "^clock_latency: over $(CHECK_LATENCY_PS) ps: .*u_macro/clk" $(CHECK_BUILD)/latency/bad/check.log; \
	then echo "clock_latency_bad: PASS the late macro clock was caught"; \
	else echo "clock_latency_bad: FAIL the check failed for another reason"; exit 1; fi

# Threshold mix, utilization and outline of the stage's DEF
check-layout: $(CHECK_FROM)/$(CHECK_STAGE).odb
	$(PYTHON) scripts/check_layout.py --def $(CHECK_FROM)/$(CHECK_STAGE).def $(addprefix --lef ,$(CHECK_LEFS)) \
		--plan $(CHECK_FROM)/plan.json $(if $(CHECK_FROZEN),--frozen $(CHECK_FROZEN))

check-layout-bad: $(CHECK_FROM)/$(CHECK_STAGE).odb
	$(PYTHON) scripts/test_check_layout.py --def $(CHECK_FROM)/$(CHECK_STAGE).def $(addprefix --lef ,$(CHECK_LEFS)) \
		--plan $(CHECK_FROM)/plan.json $(if $(CHECK_FROZEN),--frozen $(CHECK_FROZEN))

# Equivalence of the synthesized and the stage's netlist with the RTL
check-equiv: check-equiv-synth check-equiv-stage

check-equiv-synth: $(CHECK_SYNTH)
	$(call equiv_run,$<,$(CHECK_BUILD)/equiv/synth,equal)

check-equiv-stage: $(CHECK_NETLIST)
	$(call equiv_run,$<,$(CHECK_BUILD)/equiv/$(CHECK_STAGE),equal)

check-equiv-bad: $(CHECK_SYNTH)
	mkdir -p $(CHECK_BUILD)/equiv
	$(PYTHON) scripts/spoil_netlist.py $< --port out_valid -o $(CHECK_BUILD)/equiv/spoiled.v
	$(call equiv_run,$(CHECK_BUILD)/equiv/spoiled.v,$(CHECK_BUILD)/equiv/bad,different)

# Feed points of the sign-off configuration against those of the grid stage
check-feeds: $(FLOW_BUILD)/5_grid.odb
	$(PYTHON) scripts/feed_points.py --check --grid $(FLOW_BUILD)/power_sources.toml --config $(SIGNOFF_CONFIG)

check-feeds-bad: $(FLOW_BUILD)/5_grid.odb
	$(PYTHON) scripts/test_feed_points.py $(SIGNOFF_CONFIG) $(FLOW_BUILD)/power_sources.toml
