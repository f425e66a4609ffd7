# BIST result patch: the test access port copies the result of the last run that the core took after the request

BIST_RESULT_SRC := build/bist_result/src
BIST_RESULT_OLD := build/bist_result/old

.PHONY: bist-result-src bist-result-old-src

# Patched copy: ECO 1's patch, ECO 2's and the BIST result patch, then the bench patches of release 1.7 and of this
# patch, which may change only the testbench and the cases' README. The bench patch adds no sign-off run.
STAGE_INPUTS_bist_result_src := eco/eco1.patch eco/eco1_bench.txt eco/eco2.patch eco/eco2_bench.txt \
	eco/bist_result.patch eco/verify.patch eco/verify_bench.txt eco/bist_result_bench.patch eco/patched_copy.py \
	design.json $(sort $(wildcard rtl/* model/*.py tb/* tests/cases/*/*))
ifeq ($(GRADE),)
$(BIST_RESULT_SRC)/design.json: $(STAMPS)/bist_result_src.sha256
	$(PYTHON) eco/patched_copy.py --patch eco/eco1.patch --patch eco/eco2.patch --patch eco/bist_result.patch \
		--bench-patch eco/verify.patch --bench-patch eco/bist_result_bench.patch --runs eco/eco1_bench.txt \
		--runs eco/eco2_bench.txt --runs eco/verify_bench.txt --out $(BIST_RESULT_SRC)

# The same bench on the RTL without the BIST result patch, which its test must fail
STAGE_INPUTS_bist_result_old_src := $(STAGE_INPUTS_bist_result_src)
$(BIST_RESULT_OLD)/design.json: $(STAMPS)/bist_result_old_src.sha256
	$(PYTHON) eco/patched_copy.py --patch eco/eco1.patch --patch eco/eco2.patch \
		--bench-patch eco/verify.patch --bench-patch eco/bist_result_bench.patch --runs eco/eco1_bench.txt \
		--runs eco/eco2_bench.txt --runs eco/verify_bench.txt --out $(BIST_RESULT_OLD)
endif
bist-result-src: $(BIST_RESULT_SRC)/design.json
bist-result-old-src: $(BIST_RESULT_OLD)/design.json
