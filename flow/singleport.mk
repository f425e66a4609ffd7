# Single-port derivative: the distance row in single-port macros, in build/singleport with the settings of
# flow/grade_singleport.mk

SINGLEPORT_SRC := build/singleport/src
SINGLEPORT_MAKE = $(MAKE) GRADE=singleport DESIGN=singleport CHECK_BUILD=build/checks_singleport \
	CHECK_SPARE_OPTIONS_EXTRA=--spare-clocked

.PHONY: singleport-src singleport-synth

# Patched copy: ECO 1's patch, ECO 2's, the BIST result patch and the single-port patch, then the bench patches of
# release 1.7, of this design and of the BIST result test, which may change only the testbench and the cases' README
STAGE_INPUTS_singleport_src := eco/eco1.patch eco/eco1_bench.txt eco/eco2.patch eco/eco2_bench.txt \
	eco/bist_result.patch eco/singleport.patch eco/verify.patch eco/verify_bench.txt eco/singleport_bench.patch \
	eco/singleport_bench.txt eco/bist_result_bench.patch \
	eco/patched_copy.py design.json \
	$(sort $(wildcard rtl/* model/*.py tb/* tests/cases/*/*))
ifeq ($(GRADE),)
$(SINGLEPORT_SRC)/design.json: $(STAMPS)/singleport_src.sha256
	$(PYTHON) eco/patched_copy.py --patch eco/eco1.patch --patch eco/eco2.patch --patch eco/bist_result.patch \
		--patch eco/singleport.patch \
		--bench-patch eco/verify.patch --bench-patch eco/singleport_bench.patch \
		--bench-patch eco/bist_result_bench.patch --runs eco/eco1_bench.txt \
		--runs eco/eco2_bench.txt --runs eco/verify_bench.txt --runs eco/singleport_bench.txt --out $(SINGLEPORT_SRC)
endif
singleport-src: $(SINGLEPORT_SRC)/design.json

# Synthesis of the single-port RTL
singleport-synth: singleport-src
	$(SINGLEPORT_MAKE) flow-synth

SINGLEPORT_START := singleport-src verify-src $(FLOW_BUILD)/3_pins.odb

.PHONY: singleport-place singleport-cts singleport-route singleport-layout singleport-views singleport-ci \
	singleport-checks singleport-spare-reach singleport-picture singleport-power-breakdown

# Placement, the tree and global routes for judging the floorplan, and the layout through the final stage
singleport-place: $(SINGLEPORT_START)
	$(SINGLEPORT_MAKE) flow-place

singleport-cts: $(SINGLEPORT_START)
	$(SINGLEPORT_MAKE) flow-cts

singleport-route: $(SINGLEPORT_START)
	$(SINGLEPORT_MAKE) flow-global-route

singleport-layout: $(SINGLEPORT_START)
	$(SINGLEPORT_MAKE) flow-final

# Synthesis to GDS and views
singleport-views: $(SINGLEPORT_START)
	$(SINGLEPORT_MAKE) flow-views

# The single-port routed database, as its own make builds it
ifeq ($(GRADE),)
build/singleport/13_final.odb: $(SINGLEPORT_START) FORCE
	$(SINGLEPORT_MAKE) flow-final
endif

# Distance from every placed cell to the nearest spare of each kind
singleport-spare-reach: build/singleport/13_final.odb
	$(PYTHON) flow/spares.py --reach --def build/singleport/13_final.def \
		$(addprefix --lef ,$(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(PLAN_LEFS)) --list build/singleport/spares.csv

# Flow through the final stage with its summary check, the early sign-off run, the floorplan check, the reach and
# the final netlist's equivalence with the RTL
singleport-ci: $(SINGLEPORT_START)
	$(SINGLEPORT_MAKE) flow-ci flow-early
	$(MAKE) singleport-spare-reach
	$(SINGLEPORT_MAKE) CHECK_FROM=build/singleport CHECK_RTL_FILES=$(SINGLEPORT_SRC)/rtl/files.f check-equiv-stage

# The project's own checks on the single-port layout against its patched RTL, each with its bad inputs
singleport-checks: singleport-views singleport-src
	$(SINGLEPORT_MAKE) CHECK_FROM=build/singleport CHECK_RTL_FILES=$(SINGLEPORT_SRC)/rtl/files.f \
		SIGNOFF_CONFIG=signoff/ebe_singleport.toml $(LOWPOWER_CHECK_LIST)
	$(MAKE) singleport-spare-reach

# Power of a sign-off run of the single-port design by kind, unit and net class, with twenty macros at 1.6 mW
SINGLEPORT_POWER_RUN ?= build/signoff/release_ebe_singleport
singleport-power-breakdown:
	POWER_RUN=$(SINGLEPORT_POWER_RUN) POWER_OUT=$(SINGLEPORT_POWER_RUN)/power_split.tsv \
		openroad -exit -no_splash -threads 1 scripts/power_split.tcl > $(SINGLEPORT_POWER_RUN)/power_split.log 2>&1 \
		|| { tail -5 $(SINGLEPORT_POWER_RUN)/power_split.log; exit 1; }
	grep '^power_split:' $(SINGLEPORT_POWER_RUN)/power_split.log
	$(PYTHON) scripts/power_breakdown.py $(SINGLEPORT_POWER_RUN)/power_split.tsv \
		--def $(SINGLEPORT_POWER_RUN)/layout/final.def \
		$(addprefix --lef ,$(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(PLAN_LEFS)) --macro-mw 32.0 \
		--json $(SINGLEPORT_POWER_RUN)/power_breakdown.json | tee $(SINGLEPORT_POWER_RUN)/power_breakdown.txt

# Cells by unit of the low-power and single-port layouts, at one scale, for the run record
SINGLEPORT_PICTURE_RUN ?= local
singleport-picture: $(BIST_ECO_BUILD)/13_final.odb build/singleport/13_final.odb
	cd flow && $(PYTHON) compare_picture.py --def ../$(BIST_ECO_BUILD)/13_final.def \
		--title "low-power, run bist_s2" --def ../build/singleport/13_final.def \
		--title "single-port, run $(SINGLEPORT_PICTURE_RUN)" $(addprefix --lef ,$(PICTURE_LEFS)) \
		--png ../runs/singleport_units.png

# Ports and pin order on each edge against the low-power layout, in place of the sign-off's frozen check, which
# stops on the low-power DEF's register files
.PHONY: singleport-pin-order
singleport-pin-order:
	$(PYTHON) scripts/pin_order.py --reference build/lowpower/13_final.def --def build/singleport/13_final.def

# Power and drop measured by the sign-off's own power and drop checks on a measurement configuration: the
# single-port configuration with the locked limits merged in, less the register file's macro power, which the
# power check refuses for a layout that places none. The figures stand in for the pending power and drop rows;
# the run signs nothing off.
SINGLEPORT_MEASURE_OUT ?= build/signoff/singleport_measure
.PHONY: singleport-measure
build/singleport/measure.toml: signoff/ebe_singleport.toml signoff/ebe.limits.toml scripts/measure_config.py
	$(PYTHON) scripts/measure_config.py signoff/ebe_singleport.toml --drop-macro-mw fakeregfile_128x64 \
		--name ebe_singleport_measure -o $@
singleport-measure: build/singleport/measure.toml
	mkdir -p $(dir $(SINGLEPORT_MEASURE_OUT))
	$(SIGNOFF) run build/singleport/measure.toml --only power,ir --out $(SINGLEPORT_MEASURE_OUT) \
		> $(SINGLEPORT_MEASURE_OUT).log 2>&1; tail -n 12 $(SINGLEPORT_MEASURE_OUT).log
	grep -q '^SIGNOFF PARTIAL' $(SINGLEPORT_MEASURE_OUT).log
	$(PYTHON) scripts/measure_goals.py $(SINGLEPORT_MEASURE_OUT)/report.json signoff/ebe_singleport.toml \
		--figure power_mw --figure ir_drop_pct

# The comparison seen failing: the run's report with the power raised 1 mW and the drop left out
.PHONY: singleport-measure-bad
singleport-measure-bad:
	$(PYTHON) -c "import json, sys; r = json.load(open(sys.argv[1])); f = r['figures']; \
		f['power_mw'] += 1.0; f.pop('ir_drop_pct'); json.dump(r, open(sys.argv[2], 'w'))" \
		$(SINGLEPORT_MEASURE_OUT)/report.json $(SINGLEPORT_MEASURE_OUT)_bad.json
	! $(PYTHON) scripts/measure_goals.py $(SINGLEPORT_MEASURE_OUT)_bad.json signoff/ebe_singleport.toml \
		--figure power_mw --figure ir_drop_pct
	@echo "singleport-measure-bad: PASS the comparison fails on the raised power and the missing drop"
