# Compact derivative: the flow in build/compact with the settings of flow/grade_compact.mk

COMPACT_MAKE = $(MAKE) GRADE=compact DESIGN=compact CHECK_BUILD=build/checks_compact \
	CHECK_SPARE_OPTIONS_EXTRA=--spare-clocked
COMPACT_START := eco2-src $(FLOW_BUILD)/3_pins.odb

.PHONY: compact-place compact-route compact-layout compact-views compact-ci compact-checks compact-spare-reach

# Placement, for trials of the outline, and the layout through the final stage
compact-place: $(COMPACT_START)
	$(COMPACT_MAKE) flow-place

compact-route: $(COMPACT_START)
	$(COMPACT_MAKE) flow-global-route

compact-layout: $(COMPACT_START)
	$(COMPACT_MAKE) flow-final

# Synthesis to GDS and views
compact-views: $(COMPACT_START)
	$(COMPACT_MAKE) flow-views

# The compact routed database, as its own make builds it
ifeq ($(GRADE),)
build/compact/13_final.odb: $(COMPACT_START) FORCE
	$(COMPACT_MAKE) flow-final
endif

# Distance from every placed cell to the nearest spare of each kind, which fails on a unit without a group
compact-spare-reach: build/compact/13_final.odb
	$(PYTHON) flow/spares.py --reach --def build/compact/13_final.def \
		$(addprefix --lef ,$(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(PLAN_LEFS)) --list build/compact/spares.csv

# Flow through the final stage with its summary check, the early sign-off run, the floorplan check, the reach and
# the final netlist's equivalence with the RTL; then the BIST result ECO from spares through its final stage with
# the summary check, and its final netlist proved equal to the patched RTL
compact-ci: $(COMPACT_START) bist-result-src
	$(COMPACT_MAKE) flow-ci flow-early
	$(MAKE) compact-spare-reach
	$(COMPACT_MAKE) CHECK_FROM=build/compact CHECK_RTL_FILES=$(ECO2_SRC)/rtl/files.f check-equiv-stage
	$(MAKE) bist_compact-layout
	$(PYTHON) scripts/check_flow.py --summary build/bist_compact/reports/route_summary.json --pending signoff/pending
	$(COMPACT_MAKE) CHECK_FROM=build/bist_compact CHECK_BUILD=build/checks_bist_compact \
		CHECK_RTL_FILES=$(BIST_RESULT_SRC)/rtl/files.f CHECK_SYNTH=$(BIST_SPARE_SYNTH)/ebe.v check-equiv-stage

# The project's own checks on the compact layout against the RTL patched by ECO 1 and ECO 2, each with its bad
# inputs, and the reach of the spares
COMPACT_CHECK_LIST := check-reset check-reset-bad check-scan-spare check-scan-spare-bad check-latency \
	check-latency-bad check-layout check-layout-bad check-equiv check-equiv-bad check-feeds check-feeds-bad \
	check-floorplan-spare check-floorplan-spare-bad
compact-checks: compact-views eco2-src
	$(COMPACT_MAKE) CHECK_FROM=build/compact CHECK_RTL_FILES=$(ECO2_SRC)/rtl/files.f \
		SIGNOFF_CONFIG=signoff/ebe_compact.toml $(COMPACT_CHECK_LIST)
	$(MAKE) compact-spare-reach

# Every released layout rebuilt bit for bit: the SHA-256 of each DEF against its release's
RELEASED_DEFS := \
	flow:c36dc263c1813c791682533367ee909e0050d8162a87dcb635dd4569d2594684 \
	eco1:c705e0411a7c4180fccdfc7c3c1f4300417ba35f1b16942f7296de5c83838c98 \
	fast:9dd8eb26cf5bc1ca26c24745df87d07c3182dd568efdd4fa0207b48e3ffcaf13 \
	spare:548c629940fe4d85b35838b4c2aec40f6863693bc0a00c33b497b4055d782a1f \
	fast_spare:efdc5ff2ba82aee0316031fdaf6f494fc93d4ba528bc6d51678bbf8847261083 \
	eco2:e983bef38d6b1c81235cda216c092918d49b96a7b94d8680812f733a2feabbdc \
	fast_eco2:0d9d0ebe5d50a9636a2ff917b17ce2b5928905248898040a1ddce70b90757c59 \
	compact:f61a09c356e7a8110bd95b9a296244a1b7939de0f898148fbea3a36f9efc69e4 \
	lowpower:a11855818a06c3cb728ed84d73fbb1cf19623f7e1cac9bee902f51442202e5f4 \
	bist_eco:f79cf4c370bd39c086bc355bda536a34c2d00197dca091c0521b519a6cecc129 \
	bist_compact:2955236a2e36cc5c85aa1ef63509b29ddc62f799f817256615965096be9209a4 \
	bist_eco2:fba8374634bdd5a26efa5ffa5dad7b96193235aa1dfe86b5a8266499987c9301 \
	bist_fast_eco2:f2543d9c348d9d1f11e043b7112fb3ddea11e88a9e631be75a8cc757726bf10f
# The layouts that each design's sign-off builds, whose DEFs it holds
RELEASED_BUILDS_eco2 := flow eco1 spare eco2 bist_eco2
RELEASED_BUILDS_fast_eco2 := flow eco1 fast fast_spare fast_eco2 bist_fast_eco2
RELEASED_BUILDS_compact := flow eco1 fast spare fast_spare eco2 fast_eco2 compact bist_compact
RELEASED_BUILDS_lowpower := flow eco1 fast spare fast_spare eco2 fast_eco2 compact lowpower bist_eco
RELEASED_BUILDS_singleport := $(RELEASED_BUILDS_lowpower)
RELEASED_BUILDS := $(RELEASED_BUILDS_$(DESIGN))
.PHONY: released-check
released-check:
	$(if $(RELEASED_BUILDS),,@echo "released-check: FAIL no released layouts are named for DESIGN=$(DESIGN)"; exit 1)
	status=0; for entry in $(filter $(addsuffix :%,$(RELEASED_BUILDS)),$(RELEASED_DEFS)); do \
		$(PYTHON) eco/check_base.py --def build/$${entry%%:*}/13_final.def --sha256 $${entry#*:} || status=1; \
	done; exit $$status

# Cells by unit on release 1.4's outline and on the compact one, at one scale, for the run record
COMPACT_PICTURE_RUN ?= local
.PHONY: compact-picture
compact-picture: build/compact/13_final.odb build/eco2/13_final.odb
	cd flow && $(PYTHON) compare_picture.py --def ../build/eco2/13_final.def \
		--title "release 1.4 at 1.35 GHz, run release14" --def ../build/compact/13_final.def \
		--title "compact, run $(COMPACT_PICTURE_RUN)" $(addprefix --lef ,$(PICTURE_LEFS)) --png ../runs/compact_units.png

# Bump, grid, drop and clock tables of the integration notes, from a sign-off run of the compact design
COMPACT_TABLES_RUN ?= build/signoff/release_ebe_compact
COMPACT_TABLES_RUN_NAME ?= local
.PHONY: compact-tables
compact-tables: build/compact/13_final.odb
	$(PYTHON) scripts/integration_tables.py --bumps build/compact/bumps.csv --bump-settings build/compact/bumps.tcl \
		--def build/compact/13_final.def --config signoff/ebe_compact.toml --run $(COMPACT_TABLES_RUN) \
		--run-name $(COMPACT_TABLES_RUN_NAME) --views build/compact/views --pad-overhang 2.16 \
		--out doc/integration_compact_tables.inc

# Static drop at another phase of the chip's bump grid, which the sign-off did not take: PHASE_FIRST is the
# centre of a VDD bump in um from the die's origin, and every bump whose centre lies on the die feeds the grid
PHASE_FIRST ?= 37.264 29.540
PHASE_NAME ?= phase
.PHONY: compact-phase-ir compact-phase-feeds-check
compact-phase-ir: build/compact/13_final.odb
	$(PYTHON) scripts/phase_feeds.py --def build/compact/13_final.def --first $(PHASE_FIRST) --pad-overhang 12.5 \
		--config signoff/ebe_compact.toml --out build/compact/$(PHASE_NAME)/ebe_compact_$(PHASE_NAME).toml
	$(SIGNOFF) run build/compact/$(PHASE_NAME)/ebe_compact_$(PHASE_NAME).toml --only power,ir \
		--out build/signoff/compact_$(PHASE_NAME)

# The phase script gives the grid stage's own points at the signed-off phase, and fails on them at another
compact-phase-feeds-check: build/compact/13_final.odb
	$(PYTHON) scripts/phase_feeds.py --def build/compact/13_final.def --first 12.264 29.540 --pad-overhang 12.5 \
		--config signoff/ebe_compact.toml --out build/compact/phase_check/same.toml --expect build/compact/power_sources.toml
	if $(PYTHON) scripts/phase_feeds.py --def build/compact/13_final.def --first 37.264 29.540 --pad-overhang 12.5 \
		--config signoff/ebe_compact.toml --out build/compact/phase_check/other.toml \
		--expect build/compact/power_sources.toml; \
	then echo "phase_feeds_bad: FAIL the points of another phase passed"; exit 1; \
	else echo "phase_feeds_bad: PASS the points of another phase were caught"; fi
