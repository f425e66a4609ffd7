# Own checks of the single-port design

SINGLEPORT_DESIGN ?= build/singleport/src/design.json
SINGLEPORT_CELLS := build/held_writes/cells/cells.f
SINGLEPORT_MODELS = --cells $(SINGLEPORT_CELLS) $(addprefix --macro ,macros/fakeram7_128x64.v macros/fakeregfile_128x64.v)

# Runs that must load the hold register, and extra options such as --replace for a bad input
HELD_WRITES_LOADS ?= test=random1,seed=11 test=random2,seed=12
HELD_WRITES_OPTIONS ?=
LANES16_OPTIONS ?=

# Mutants that only the macro variants kill, their runs, and extra options such as --unchanged for a bad input
MUTANT_STRESS_LIST ?= tests/mutants/singleport.txt
MUTANT_STRESS_IDS ?= distance_row_125_operator
MUTANT_STRESS_RUNS ?= test=random1,seed=11 test=random2,seed=12
MUTANT_STRESS_OPTIONS ?=

.PHONY: singleport-held-writes singleport-lanes16 singleport-mutant-stress singleport-bist-result

$(SINGLEPORT_CELLS): scripts/cell_models.py
	$(PYTHON) scripts/cell_models.py --platform $(FLOW_HOME)/platforms/asap7 --out $(@D)

# Count the held writes in every bench run
singleport-held-writes: $(SINGLEPORT_CELLS)
	$(PYTHON) tests/held_writes/run.py --simulate '$(CHECK_SIMULATE)' --design $(SINGLEPORT_DESIGN) \
		$(SINGLEPORT_MODELS) $(addprefix --require-loads ,$(HELD_WRITES_LOADS)) $(HELD_WRITES_OPTIONS) \
		--work build/held_writes

# Run the function cases at 16 lanes against the model
singleport-lanes16: $(SINGLEPORT_CELLS)
	$(PYTHON) tests/lanes16/run.py --simulate '$(CHECK_SIMULATE)' --design $(SINGLEPORT_DESIGN) \
		$(SINGLEPORT_MODELS) $(LANES16_OPTIONS) --work build/lanes16

# Run the unmutated copy and the listed mutants on macros that move their read data on a write
singleport-mutant-stress: $(SINGLEPORT_CELLS)
	$(PYTHON) tests/mutant_stress/run.py --simulate '$(CHECK_SIMULATE)' --design $(SINGLEPORT_DESIGN) \
		--cells $(SINGLEPORT_CELLS) --sram macros/fakeram7_128x64.v --macro macros/fakeregfile_128x64.v \
		--list $(MUTANT_STRESS_LIST) $(addprefix --mutant ,$(MUTANT_STRESS_IDS)) \
		$(addprefix --run ,$(MUTANT_STRESS_RUNS)) $(MUTANT_STRESS_OPTIONS) --work build/mutant_stress/check

# The BIST result test on the single-port copy
singleport-bist-result: $(BIST_RESULT_TEST_CELLS)
	$(PYTHON) tests/bist_result/run.py --simulate '$(CHECK_SIMULATE)' --design $(SINGLEPORT_DESIGN) \
		$(BIST_RESULT_TEST_MODELS) $(addprefix --lanes ,$(BIST_RESULT_TEST_LANES)) --expect pass \
		$(BIST_RESULT_TEST_OPTIONS) --work build/bist_result_test/singleport
