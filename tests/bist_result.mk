# BIST result test

BIST_RESULT_TEST_CELLS := build/bist_result_test/cells/cells.f
BIST_RESULT_TEST_MODELS = --cells $(BIST_RESULT_TEST_CELLS) \
	$(addprefix --macro ,macros/fakeram7_128x64.v macros/fakeregfile_128x64.v)
BIST_RESULT_TEST_LANES ?= 32 16

# Extra options of the runner, such as --case end
BIST_RESULT_TEST_OPTIONS ?=

.PHONY: bist-result-test bist-result-test-bad

$(BIST_RESULT_TEST_CELLS): scripts/cell_models.py
	$(PYTHON) scripts/cell_models.py --platform $(FLOW_HOME)/platforms/asap7 --out $(@D)

# Run four simulations side by side with one thread each
bist-result-test bist-result-test-bad singleport-bist-result: CHECK_THREADS := 1

# Every case on the copy with the BIST result patch
bist-result-test: $(BIST_RESULT_TEST_CELLS) bist-result-src
	$(PYTHON) tests/bist_result/run.py --simulate '$(CHECK_SIMULATE)' --design $(BIST_RESULT_SRC)/design.json \
		$(BIST_RESULT_TEST_MODELS) $(addprefix --lanes ,$(BIST_RESULT_TEST_LANES)) --expect pass \
		$(BIST_RESULT_TEST_OPTIONS) --work build/bist_result_test/src

# The same bench on the copy without it, where each case must miss at some point
bist-result-test-bad: $(BIST_RESULT_TEST_CELLS) bist-result-old-src
	$(PYTHON) tests/bist_result/run.py --simulate '$(CHECK_SIMULATE)' --design $(BIST_RESULT_OLD)/design.json \
		$(BIST_RESULT_TEST_MODELS) $(addprefix --lanes ,$(BIST_RESULT_TEST_LANES)) --expect miss \
		$(BIST_RESULT_TEST_OPTIONS) --work build/bist_result_test/old
