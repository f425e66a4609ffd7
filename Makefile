# Edge-shift bias engine

LANES ?= 32
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/ebe.toml

include flow/Makefile
include flow/handoff.mk
include flow/ir.mk
-include scripts/checks.mk

.PHONY: all ci ci-function ci-layout handoff-ci model cases bench function early signoff signoff-record clean

all: flow-views

# Reference model and the cases it generates
model:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) model/gen_cases.py

# Lock, design description and bench runs
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

# Bench, coverage and mutants
function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Constraints and taps on the placed layout
early: $(FLOW_BUILD)/9_place.odb $(VIEWS)/macros.stamp
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/9_place.def --out build/signoff/early

# Whole sign-off of the routed layout, then the project's own checks
# RELEASE=1 runs it with the release bars, so that one run serves as the release run; RECORD=1 instead writes
# its figures to runs/signoff.csv, which a release run compares with and so may not write.
RELEASE ?=
RECORD ?=
SIGNOFF_OUT ?= build/signoff/$(if $(RELEASE),release,ebe)
signoff: flow-views
	$(if $(and $(RELEASE),$(RECORD)),@echo "signoff: a release run compares its figures with the record: write the record in a run of its own (RECORD=1 alone)"; exit 1)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(if $(RELEASE),--release) $(if $(RECORD),--record); \
	status=$$?; \
	$(MAKE) checks checks-bad || status=1; exit $$status

signoff-record: flow-views
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --out build/signoff/ebe --record

# Continuous integration: function checks beside the layout flow
ci:
	$(MAKE) -j2 ci-function ci-layout

ci-function: model function

ci-layout: flow-ci early checks checks-bad handoff-ci

handoff-ci: handoff
	$(MAKE) handoff-check handoff-check-bad

clean:
	rm -rf build/flow build/flow16 build/signoff
