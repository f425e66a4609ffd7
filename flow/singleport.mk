# Single-port derivative: the distance row in single-port macros, in build/singleport with the settings of
# flow/grade_singleport.mk

SINGLEPORT_SRC := build/singleport/src
SINGLEPORT_MAKE = $(MAKE) GRADE=singleport DESIGN=singleport CHECK_BUILD=build/checks_singleport \
	CHECK_SPARE_OPTIONS_EXTRA=--spare-clocked

.PHONY: singleport-src singleport-synth

# Patched copy: ECO 1's patch, ECO 2's and the single-port patch, then the bench patches of release 1.7 and of
# this design, which may change only the testbench and the cases' README
STAGE_INPUTS_singleport_src := eco/eco1.patch eco/eco1_bench.txt eco/eco2.patch eco/eco2_bench.txt \
	eco/singleport.patch eco/verify.patch eco/verify_bench.txt eco/patched_copy.py design.json \
	$(sort $(wildcard rtl/* model/*.py tb/* tests/cases/*/*))
ifeq ($(GRADE),)
$(SINGLEPORT_SRC)/design.json: $(STAMPS)/singleport_src.sha256
	$(PYTHON) eco/patched_copy.py --patch eco/eco1.patch --patch eco/eco2.patch --patch eco/singleport.patch \
		--bench-patch eco/verify.patch --runs eco/eco1_bench.txt --runs eco/eco2_bench.txt \
		--runs eco/verify_bench.txt --out $(SINGLEPORT_SRC)
endif
singleport-src: $(SINGLEPORT_SRC)/design.json

# Synthesis of the single-port RTL
singleport-synth: singleport-src
	$(SINGLEPORT_MAKE) flow-synth

