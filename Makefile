# Edge-shift bias engine

LANES ?= 32
PYTHON ?= python3
SIGNOFF ?= signoff

# The low-power derivative of release 1.5's compact design (lowpower), a drop-in for it, with the BIST result
# patch. DESIGN selects another: compact is release 1.5's compact design, and eco2 and fast_eco2 release 1.4's
# designs, each with the BIST result ECO; base is release 1.1, eco1 release 1.2, fast the grade of release 1.3,
# spare and fast_spare the spared layouts of release 1.4, singleport the single-port derivative. make signoff
# without DESIGN rebuilds every released layout, holds each to its released DEF, and signs off each design that
# ships: the compact design, release 1.4's two designs and the low-power design.
DESIGN ?= lowpower
SHIPPED_DESIGNS := compact eco2 fast_eco2 lowpower
SIGNOFF_DESIGNS := $(if $(filter command line environment,$(origin DESIGN)),$(DESIGN),$(SHIPPED_DESIGNS))

SIGNOFF_CONFIG_base := signoff/ebe.toml
SIGNOFF_CONFIG_eco1 := signoff/ebe_eco1.toml
SIGNOFF_CONFIG_fast := signoff/ebe_fast.toml
SIGNOFF_CONFIG_spare := signoff/ebe_spare.toml
SIGNOFF_CONFIG_fast_spare := signoff/ebe_fast_spare.toml
SIGNOFF_CONFIG_eco2 := signoff/ebe_eco2.toml
SIGNOFF_CONFIG_fast_eco2 := signoff/ebe_fast_eco2.toml
SIGNOFF_CONFIG_compact := signoff/ebe_compact.toml
SIGNOFF_CONFIG_lowpower := signoff/ebe_lowpower.toml
SIGNOFF_CONFIG_singleport := signoff/ebe_singleport.toml
SIGNOFF_CONFIG := $(SIGNOFF_CONFIG_$(DESIGN))

# Design descriptions that the configuration reads
DESIGN_SOURCES_eco1 := eco1-src
DESIGN_SOURCES_fast := eco1-src fast-src
DESIGN_SOURCES_spare := eco1-src
DESIGN_SOURCES_fast_spare := eco1-src fast-src
DESIGN_SOURCES_eco2 := eco1-src eco2-src bist-result-src
DESIGN_SOURCES_fast_eco2 := eco1-src fast_eco2-src bist-result-fast-src
DESIGN_SOURCES_compact := eco1-src eco2-src bist-result-src
DESIGN_SOURCES_lowpower := eco1-src eco2-src bist-result-src
DESIGN_SOURCES_singleport := eco1-src eco2-src bist-result-src singleport-src
DESIGN_SOURCES := $(DESIGN_SOURCES_$(DESIGN))

# Layouts and views the design is signed off and handed off from; the grade's frozen table reads release 1.2's DEF
SIGNOFF_VIEWS_base := flow-views
SIGNOFF_VIEWS_eco1 := flow-views eco1-views
SIGNOFF_VIEWS_fast := flow-views eco1-views fast-views
SIGNOFF_VIEWS_spare := flow-views eco1-views spare-views
SIGNOFF_VIEWS_fast_spare := flow-views eco1-views fast-views fast_spare-views
SIGNOFF_VIEWS_eco2 := flow-views eco1-views spare-views eco2-views bist_eco2-views
SIGNOFF_VIEWS_fast_eco2 := flow-views eco1-views fast-views fast_spare-views fast_eco2-views bist_fast_eco2-views
SIGNOFF_VIEWS_compact := flow-views eco1-views fast-views spare-views fast_spare-views eco2-views fast_eco2-views \
	compact-views bist_compact-views
SIGNOFF_VIEWS_lowpower := flow-views eco1-views fast-views spare-views fast_spare-views eco2-views fast_eco2-views \
	compact-views lowpower-views bist-eco-views
SIGNOFF_VIEWS_singleport := $(SIGNOFF_VIEWS_lowpower) singleport-views
SIGNOFF_VIEWS := $(SIGNOFF_VIEWS_$(DESIGN))

include flow/Makefile
include eco/eco.mk
include eco/spare.mk
include eco/eco2.mk
include eco/verify.mk
include eco/bist_result.mk
include eco/bist_eco.mk
include eco/bist_spare.mk
include flow/grade.mk
include flow/compact.mk
include flow/lowpower.mk
include flow/singleport.mk
include flow/handoff.mk
include flow/ir.mk
-include scripts/checks.mk
-include scripts/mutants.mk
-include tools/toggles.mk
include tests/bist_result.mk
include tests/singleport.mk

.PHONY: all ci ci-function ci-layout ci-grade ci-spare handoff-ci model cases bench function early signoff signoff-design clean

all: flow-views eco1-views fast-views spare-views fast_spare-views eco2-views fast_eco2-views compact-views \
	lowpower-views bist-eco-views bist_compact-views bist_eco2-views bist_fast_eco2-views

# Reference model and the cases it generates, and the patched model of the ECO
model: $(DESIGN_SOURCES)
	$(PYTHON) -m pytest -q model
	$(if $(DESIGN_SOURCES),$(PYTHON) -m pytest -q $(ECO1_SRC)/model)
	$(if $(filter eco2-src fast_eco2-src,$(DESIGN_SOURCES)),$(PYTHON) -m pytest -q $(ECO2_SRC)/model)

cases:
	$(PYTHON) model/gen_cases.py

# Lock, design description and bench runs
bench: $(DESIGN_SOURCES)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

# Bench, coverage and mutants
function: $(DESIGN_SOURCES)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Constraints and taps on the placed layout
early: $(FLOW_BUILD)/9_place.odb $(VIEWS)/macros.stamp
	$(SIGNOFF) run signoff/ebe.toml --early $(FLOW_BUILD)/9_place.def --out build/signoff/early

# Whole sign-off of each design that ships, then the project's own checks
# RELEASE=1 runs it with the release bars, so that one run serves as the release run; RECORD=1 instead writes
# its figures to runs/signoff.csv, which a release run compares with and so may not write.
# The ECO's own checks come after those of the base layout, which it is built from.
RELEASE ?=
RECORD ?=
SIGNOFF_OUT ?= build/signoff/$(if $(RELEASE),release_)$(basename $(notdir $(SIGNOFF_CONFIG)))
SIGNOFF_CHECKS_base := checks checks-bad
SIGNOFF_CHECKS_eco1 := checks checks-bad eco1-base-check eco1-base-check-bad eco1-checks
SIGNOFF_CHECKS_fast := eco1-base-check fast-checks
SIGNOFF_CHECKS_spare := eco1-base-check spare-checks
SIGNOFF_CHECKS_fast_spare := eco1-base-check fast_spare-checks
SIGNOFF_CHECKS_eco2 := released-check eco1-base-check bist_eco2-checks bist-result-test bist-result-test-bad
SIGNOFF_CHECKS_fast_eco2 := released-check eco1-base-check bist_fast_eco2-checks bist-result-test bist-result-test-bad
SIGNOFF_CHECKS_compact := released-check eco1-base-check-bad bist_compact-checks bist-result-test bist-result-test-bad
SIGNOFF_CHECKS_lowpower := released-check eco1-base-check-bad lowpower-checks bist-result-test bist-result-test-bad
SIGNOFF_CHECKS_singleport := released-check eco1-base-check-bad singleport-checks singleport-pin-order \
	singleport-lanes16 singleport-measure singleport-measure-bad singleport-mutants singleport-mutant-stress \
	singleport-held-writes singleport-bist-result
SIGNOFF_CHECKS := $(SIGNOFF_CHECKS_$(DESIGN))
signoff:
	$(if $(and $(RELEASE),$(RECORD)),@echo "signoff: a release run compares its figures with the record: write the record in a run of its own (RECORD=1 alone)"; exit 1)
	status=0; for design in $(SIGNOFF_DESIGNS); do $(MAKE) signoff-design DESIGN=$$design || status=1; done; \
	exit $$status

signoff-design: $(SIGNOFF_VIEWS) $(DESIGN_SOURCES)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(if $(RELEASE),--release) $(if $(RECORD),--record); \
	status=$$?; \
	$(MAKE) -k $(SIGNOFF_CHECKS) || status=1; exit $$status

# Continuous integration: function checks beside the layouts of releases 1.5 and 1.6
# The patched sources, release 1.1's pins, which the layouts take their pin places from, and the stamps of the
# final stage and the spare ECO, which two of the jobs read, are made first, so that no two makes write one file
# at once. Then the function checks, the compact, low-power and single-port
# designs run side by side. The layouts of releases before 1.5 (ci-layout) are left to make signoff, which
# rebuilds them and holds each to its released DEF. Every layout session keeps the flow's pinned thread count.
ci:
	$(MAKE) eco1-src eco2-src verify-src bist-result-src singleport-src $(FLOW_BUILD)/3_pins.odb \
		$(STAMPS)/13_final.sha256 $(STAMPS)/bist_spare_edit.sha256
	$(MAKE) -j4 ci-function compact-ci lowpower-ci singleport-ci

ci-function: model function

# Release 1.1's own checks read its own configuration's feed points
ci-layout:
	$(MAKE) flow-ci early checks checks-bad eco1-ci DESIGN=base
	$(MAKE) -j2 ci-grade ci-spare

ci-grade:
	$(MAKE) fast-ci
	$(MAKE) fast_spare-ci
	$(MAKE) fast_eco2-ci

ci-spare:
	$(MAKE) spare-ci
	$(MAKE) eco2-ci
	$(MAKE) handoff-ci DESIGN=eco2

# The ECO applied to the base layout that the flow just built, and proved against the patched RTL
eco1-ci: flow-ci
	$(MAKE) eco1-base-check eco1-base-check-bad eco1-checks

handoff-ci: handoff
	$(MAKE) handoff-check handoff-check-bad

clean:
	rm -rf build/flow build/flow16 build/eco1 build/fast build/spare build/fast_spare build/eco2 build/fast_eco2 \
		build/compact build/lowpower build/singleport build/signoff build/bist_result build/bist_eco \
		build/bist_compact build/bist_eco2 build/bist_fast_eco2
