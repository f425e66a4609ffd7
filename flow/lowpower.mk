# Low-power derivative: the flow in build/lowpower with the settings of flow/grade_lowpower.mk

LOWPOWER_MAKE = $(MAKE) GRADE=lowpower DESIGN=lowpower CHECK_BUILD=build/checks_lowpower \
	CHECK_SPARE_OPTIONS_EXTRA=--spare-clocked
LOWPOWER_START := eco2-src bist-result-src $(FLOW_BUILD)/3_pins.odb

.PHONY: lowpower-synth lowpower-place lowpower-cts lowpower-route lowpower-layout lowpower-views lowpower-ci \
	lowpower-checks lowpower-spare-reach

# Synthesis, placement and the tree for trials, and the layout through the final stage
lowpower-synth: eco2-src
	$(LOWPOWER_MAKE) flow-synth

lowpower-place: $(LOWPOWER_START)
	$(LOWPOWER_MAKE) flow-place

lowpower-cts: $(LOWPOWER_START)
	$(LOWPOWER_MAKE) flow-cts

lowpower-route: $(LOWPOWER_START)
	$(LOWPOWER_MAKE) flow-global-route

lowpower-layout: $(LOWPOWER_START)
	$(LOWPOWER_MAKE) flow-final

# Synthesis to GDS and views
lowpower-views: $(LOWPOWER_START)
	$(LOWPOWER_MAKE) flow-views

# The low-power routed database, as its own make builds it
ifeq ($(GRADE),)
build/lowpower/13_final.odb: $(LOWPOWER_START) FORCE
	$(LOWPOWER_MAKE) flow-final
endif

# Distance from every placed cell of the layout with the BIST result ECO to the nearest spare of each kind, which
# fails on a unit without a group
lowpower-spare-reach: $(BIST_ECO_BUILD)/13_final.odb
	$(PYTHON) flow/spares.py --reach --def $(BIST_ECO_BUILD)/13_final.def \
		$(addprefix --lef ,$(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(PLAN_LEFS)) --list $(BIST_ECO_BUILD)/spares.csv

# Flow through the final stage with its summary check, the early sign-off run and the floorplan check, then the
# BIST result ECO through its final stage with the summary check, the spares' reach, and the ECO's final netlist
# proved equal to the patched RTL, where a spoiled netlist must differ
lowpower-ci: $(LOWPOWER_START)
	$(LOWPOWER_MAKE) flow-ci flow-early
	$(MAKE) bist-eco lowpower-spare-reach
	$(PYTHON) scripts/check_flow.py --summary $(BIST_ECO_BUILD)/reports/route_summary.json --pending signoff/pending
	$(LOWPOWER_MAKE) CHECK_FROM=$(BIST_ECO_BUILD) CHECK_RTL_FILES=$(BIST_RESULT_SRC)/rtl/files.f \
		check-equiv-stage check-equiv-bad

# The project's own checks on the low-power layout with the BIST result ECO against the RTL patched by ECO 1, ECO 2
# and the BIST result patch, each with its bad inputs, and the reach of the spares
LOWPOWER_CHECK_LIST := check-reset check-reset-bad check-reset-traffic check-reset-traffic-bad check-scan-spare check-scan-spare-bad check-latency \
	check-latency-bad check-layout check-layout-bad check-equiv check-equiv-bad check-feeds check-feeds-bad \
	check-floorplan-spare check-floorplan-spare-bad
lowpower-checks: lowpower-views bist-eco-views bist-result-src
	$(LOWPOWER_MAKE) CHECK_FROM=$(BIST_ECO_BUILD) CHECK_RTL_FILES=$(BIST_RESULT_SRC)/rtl/files.f \
		SIGNOFF_CONFIG=signoff/ebe_lowpower.toml $(LOWPOWER_CHECK_LIST)
	$(MAKE) lowpower-spare-reach

# Power of a sign-off run by kind, unit and net class
# POWER_RUN is a sign-off run's folder, POWER_DEF the layout that it read.
POWER_RUN ?= build/signoff/release_ebe_lowpower
POWER_DEF ?= $(POWER_RUN)/layout/final.def
.PHONY: power-breakdown
power-breakdown:
	POWER_RUN=$(POWER_RUN) POWER_OUT=$(POWER_RUN)/power_split.tsv \
		openroad -exit -no_splash -threads 1 scripts/power_split.tcl > $(POWER_RUN)/power_split.log 2>&1 \
		|| { tail -5 $(POWER_RUN)/power_split.log; exit 1; }
	grep '^power_split:' $(POWER_RUN)/power_split.log
	$(PYTHON) scripts/power_breakdown.py $(POWER_RUN)/power_split.tsv --def $(POWER_DEF) \
		$(addprefix --lef ,$(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(PLAN_LEFS)) --macro-mw 36.8 \
		--json $(POWER_RUN)/power_breakdown.json | tee $(POWER_RUN)/power_breakdown.txt

# Power on the other patterns: the one- and two-pixel lines, a blank frame, and random traffic with
# backpressure and configuration packets, each a partial sign-off run of the power check alone
PATTERN_CONFIG ?= signoff/ebe_lowpower.toml
PATTERN_PREFIX ?= lowpower
# A pattern is NAME:PLUSARGS with @ for each space.
PATTERNS := w1:test=workload@+case=workload_w1 w2:test=workload@+case=workload_w2 \
	blank:test=workload@+case=workload_blank random:test=random1,seed=11
.PHONY: power-patterns
power-patterns:
	for entry in $(PATTERNS); do \
		$(SIGNOFF) run $(PATTERN_CONFIG) --only power -D workload="$$(echo $${entry#*:} | tr @ ' ')" \
			--out build/signoff/$(PATTERN_PREFIX)_$${entry%%:*} > build/signoff/$(PATTERN_PREFIX)_$${entry%%:*}.log 2>&1 & \
	done; wait; status=0; for entry in $(PATTERNS); do \
		tail -n 1 build/signoff/$(PATTERN_PREFIX)_$${entry%%:*}.log; \
		grep -q '^SIGNOFF PARTIAL' build/signoff/$(PATTERN_PREFIX)_$${entry%%:*}.log || status=1; \
	done; exit $$status

# Cells by unit of the compact and low-power layouts, at one scale, for the run record
LOWPOWER_PICTURE_RUN ?= local
.PHONY: lowpower-picture
lowpower-picture: build/lowpower/13_final.odb build/compact/13_final.odb
	cd flow && $(PYTHON) compare_picture.py --def ../build/compact/13_final.def \
		--title "compact, run release15" --def ../build/lowpower/13_final.def \
		--title "low-power, run $(LOWPOWER_PICTURE_RUN)" $(addprefix --lef ,$(PICTURE_LEFS)) --png ../runs/lowpower_units.png
