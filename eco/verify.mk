# Bench patch of release 1.7, on the function that ECO 1 and ECO 2 left

VERIFY_SRC := build/verify/src

.PHONY: verify-src

# Patched copy: ECO 1's patch, ECO 2's, then the bench patch, which may change only the testbench and the cases' README
STAGE_INPUTS_verify_src := eco/eco1.patch eco/eco1_bench.txt eco/eco2.patch eco/eco2_bench.txt eco/verify.patch \
	eco/verify_bench.txt eco/patched_copy.py design.json $(sort $(wildcard rtl/* model/*.py tb/* tests/cases/*/*))
ifeq ($(GRADE),)
$(VERIFY_SRC)/design.json: $(STAMPS)/verify_src.sha256
	$(PYTHON) eco/patched_copy.py --patch eco/eco1.patch --patch eco/eco2.patch --bench-patch eco/verify.patch \
		--runs eco/eco1_bench.txt --runs eco/eco2_bench.txt --runs eco/verify_bench.txt --out $(VERIFY_SRC)
endif
verify-src: $(VERIFY_SRC)/design.json
