# Edge-shift bias engine

LANES ?= 32
PYTHON ?= python3
SIGNOFF ?= signoff

# Design that ships: release 1.1's layout with ECO 1. DESIGN=base signs off release 1.1 itself.
DESIGN ?= eco1
SIGNOFF_CONFIG := $(if $(filter base,$(DESIGN)),signoff/ebe.toml,signoff/ebe_eco1.toml)

# Patched copy of the design that the ECO's configuration reads
DESIGN_SOURCES := $(if $(filter base,$(DESIGN)),,eco1-src)

# Layouts and views the design that ships is signed off and handed off from
SIGNOFF_VIEWS := $(if $(filter base,$(DESIGN)),flow-views,flow-views eco1-views)

include flow/Makefile
include eco/eco.mk
include flow/handoff.mk
include flow/ir.mk
-include scripts/checks.mk

.PHONY: all ci ci-function ci-layout handoff-ci model cases bench function early signoff clean

all: flow-views eco1-views

# Reference model and the cases it generates, and the patched model of the ECO
model: $(DESIGN_SOURCES)
	$(PYTHON) -m pytest -q model
	$(if $(DESIGN_SOURCES),$(PYTHON) -m pytest -q $(ECO1_SRC)/model)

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

# Whole sign-off of the routed layout, then the project's own checks
# RELEASE=1 runs it with the release bars, so that one run serves as the release run; RECORD=1 instead writes
# its figures to runs/signoff.csv, which a release run compares with and so may not write.
# The ECO's own checks come after those of the base layout, which it is built from.
RELEASE ?=
RECORD ?=
SIGNOFF_OUT ?= build/signoff/$(if $(RELEASE),release,$(basename $(notdir $(SIGNOFF_CONFIG))))
SIGNOFF_CHECKS := checks checks-bad $(if $(filter base,$(DESIGN)),,eco1-base-check eco1-base-check-bad eco1-checks)
signoff: $(SIGNOFF_VIEWS)
	$(if $(and $(RELEASE),$(RECORD)),@echo "signoff: a release run compares its figures with the record: write the record in a run of its own (RECORD=1 alone)"; exit 1)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(if $(RELEASE),--release) $(if $(RECORD),--record); \
	status=$$?; \
	$(MAKE) $(SIGNOFF_CHECKS) || status=1; exit $$status

# Continuous integration: function checks beside the layout flow
ci:
	$(MAKE) -j2 ci-function ci-layout

ci-function: model function

ci-layout: flow-ci early checks checks-bad eco1-ci handoff-ci

# The ECO applied to the base layout that the flow just built, and proved against the patched RTL
eco1-ci: flow-ci
	$(MAKE) eco1-base-check eco1-base-check-bad eco1-checks

handoff-ci: handoff
	$(MAKE) handoff-check handoff-check-bad

clean:
	rm -rf build/flow build/flow16 build/eco1 build/signoff
