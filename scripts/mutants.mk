# Proofs of mutants against a released netlist

MUTANT_LIST ?= tests/mutants/equivalent.txt
MUTANT_NETLIST ?= $(CHECK_FROM)/synth/ebe.v
MUTANT_IDS := $(shell awk '!/^ *\#/ && NF {print $$1}' $(MUTANT_LIST))

.PHONY: mutant-equiv mutant-equiv-one

# Copy and proof of each listed mutant
# A wrong verdict fails the target after the others have run. Each proof runs in a make of its own, because its
# reference takes the sources from the copy's file list, which must exist before the recipe is expanded.
mutant-equiv: $(MUTANT_NETLIST)
	@status=0; for id in $(MUTANT_IDS); do \
		echo "mutant: $$id"; \
		$(PYTHON) scripts/mutant_copy.py --list $(MUTANT_LIST) --id $$id --files $(CHECK_RTL_FILES) \
			--out $(CHECK_BUILD)/mutants/$$id/rtl \
		&& $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory mutant-equiv-one MUTANT_ID=$$id \
			CHECK_RTL_FILES=$(CHECK_BUILD)/mutants/$$id/rtl/files.f \
		|| { status=1; failed="$$failed $$id"; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "mutant: PASS $(words $(MUTANT_IDS)) verdicts as listed"; \
	else echo "mutant: FAIL$$failed"; fi; exit $$status

mutant-equiv-one:
	$(call equiv_run,$(MUTANT_NETLIST),$(CHECK_BUILD)/mutants/$(MUTANT_ID)/equiv,$(shell awk -v id=$(MUTANT_ID) '$$1 == id {print $$NF}' $(MUTANT_LIST)))
