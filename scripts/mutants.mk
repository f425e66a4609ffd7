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

# Single-port mutants on the sign-off bench

SP_MUTANT_LIST ?= tests/mutants/singleport.txt
SP_MUTANT_SRC ?= build/singleport/src
SP_MUTANT_OUT ?= build/sp_mutants
SP_MUTANT_CONFIG ?= signoff/ebe_singleport.toml
SP_MUTANT_JOBS ?= 4
SP_MUTANT_TIMEOUT ?= 900
SP_MUTANT_IDS = $(shell awk '!/^ *\#/ && NF {print $$1}' $(SP_MUTANT_LIST))

.PHONY: singleport-mutants singleport-mutant-one

# Unmutated copy first, then every listed mutant, four bench runs at a time
# The unmutated copy is built and stripped like the others, so that a pass there shows the stripping alone breaks
# nothing.
singleport-mutants: singleport-src
	@test -s $(SP_MUTANT_LIST) || { echo "singleport-mutants: FAIL no list $(SP_MUTANT_LIST)"; exit 1; }
	@rm -rf $(SP_MUTANT_OUT) && mkdir -p $(SP_MUTANT_OUT)
	@echo "singleport-mutants: $(words $(SP_MUTANT_IDS)) mutants of $(SP_MUTANT_LIST), $(SP_MUTANT_JOBS) at a time"
	@start=$$(date +%s); \
	printf '%s\n' unmutated $(SP_MUTANT_IDS) | xargs -P $(SP_MUTANT_JOBS) -I{} \
		$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory singleport-mutant-one SP_MUTANT_ID={}; \
	echo "id,file,line,expected,result,seconds" > $(SP_MUTANT_OUT)/results.csv; \
	status=0; \
	for id in unmutated $(SP_MUTANT_IDS); do \
		if [ -s $(SP_MUTANT_OUT)/$$id/result ]; then result=$$(cat $(SP_MUTANT_OUT)/$$id/result); \
		else result="unjudged,0"; fi; \
		if [ $$id = unmutated ]; then expected=survived; place=","; \
		else expected=$$(awk -v id=$$id '$$1 == id {print $$NF}' $(SP_MUTANT_LIST)); \
			place=$$(awk -v id=$$id '$$1 == id {print $$2 "," $$3}' $(SP_MUTANT_LIST)); fi; \
		echo "$$id,$$place,$$expected,$$result" >> $(SP_MUTANT_OUT)/results.csv; \
		verdict=$${result%%,*}; \
		case "$$verdict:$$expected" in \
			killed:killed|survived:survived) ;; \
			unjudged:*) echo "singleport-mutants: FAIL $$id could not be judged, see $(SP_MUTANT_OUT)/$$id/run.log"; status=1;; \
			*) echo "singleport-mutants: FAIL $$id $$verdict, listed as $$expected"; status=1;; \
		esac; \
	done; \
	killed=$$(grep -c ',killed,[0-9]*$$' $(SP_MUTANT_OUT)/results.csv); \
	survived=$$(tail -n +3 $(SP_MUTANT_OUT)/results.csv | grep -c ',survived,[0-9]*$$'); \
	summary="$(words $(SP_MUTANT_IDS)) mutants: $$killed killed, $$survived survived, in $$(( $$(date +%s) - start )) s"; \
	echo "$$summary" >> $(SP_MUTANT_OUT)/results.csv; \
	if [ $$status -eq 0 ]; then echo "singleport-mutants: PASS $$summary"; \
	else echo "singleport-mutants: FAIL $$summary"; fi; exit $$status

# Copy, strip and bench of one mutant
# The sign-off mutant check reads the RTL without assertions, so the copy drops every assertion statement, and an
# assertion left behind stops the run as unjudged. A bench failure counts as a kill only when the bench was built,
# because a build failure shows a broken copy. A run that outlasts SP_MUTANT_TIMEOUT counts as a hang, which kills.
singleport-mutant-one:
	@dir=$(SP_MUTANT_OUT)/$(SP_MUTANT_ID); rm -rf $$dir; mkdir -p $$dir; \
	if [ $(SP_MUTANT_ID) = unmutated ]; then \
		mkdir -p $$dir/rtl && grep -v '^ *//' $(SP_MUTANT_SRC)/rtl/files.f | grep . | while read source; do \
			cp $$source $$dir/rtl/; echo $$dir/rtl/$$(basename $$source); done > $$dir/rtl/files.f; \
	else \
		$(PYTHON) scripts/mutant_copy.py --list $(SP_MUTANT_LIST) --id $(SP_MUTANT_ID) \
			--files $(SP_MUTANT_SRC)/rtl/files.f --out $$dir/rtl > $$dir/copy.log 2>&1 \
		|| { cat $$dir/copy.log; echo "singleport-mutants: $(SP_MUTANT_ID) copy failed"; exit 0; }; \
	fi; \
	perl -0pi -e 's/^[ \t]*assert\s+property\b.*?;[ \t]*\n//gms' $$dir/rtl/*.sv; \
	if grep -n '\bassert\b' $$dir/rtl/*.sv | grep -v '//'; then \
		echo "singleport-mutants: $(SP_MUTANT_ID) assertions left in the copy"; exit 0; fi; \
	$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
		design["files"] = [line.strip() for line in open(sys.argv[2]) if line.strip() and not line.startswith("//")]; \
		json.dump(design, open(sys.argv[3], "w"), indent=2)' $(SP_MUTANT_SRC)/design.json $$dir/rtl/files.f $$dir/design.json; \
	sed 's#^design = .*#design = "'$$dir'/design.json"#' $(SP_MUTANT_CONFIG) > $$dir/ebe_singleport.toml; \
	grep -q '^design = "'$$dir'/design.json"' $$dir/ebe_singleport.toml || { echo "singleport-mutants: $(SP_MUTANT_ID) no design line"; exit 0; }; \
	echo "singleport-mutants: $(SP_MUTANT_ID) running"; \
	start=$$(date +%s); \
	timeout $(SP_MUTANT_TIMEOUT) signoff run $$dir/ebe_singleport.toml --only lock,design,bench --out $$dir/signoff > $$dir/run.log 2>&1; \
	code=$$?; seconds=$$(( $$(date +%s) - start )); \
	lock=$$(awk '$$2 == "lock" {print $$1}' $$dir/run.log); \
	design=$$(awk '$$2 == "design" {print $$1}' $$dir/run.log); \
	bench=$$(awk '$$2 == "bench" {print $$1}' $$dir/run.log); \
	if [ $$code -eq 124 ]; then verdict=killed; \
	elif [ "$$lock:$$design" != "PASS:PASS" ]; then verdict=unjudged; \
	elif [ "$$bench" = PASS ] && [ $$code -eq 0 ]; then verdict=survived; \
	elif [ "$$bench" = FAIL ] && [ -x $$dir/signoff/bench/obj/bench ]; then verdict=killed; \
	else verdict=unjudged; fi; \
	echo "$$verdict,$$seconds" > $$dir/result; \
	echo "singleport-mutants: $(SP_MUTANT_ID) $$verdict in $$seconds s"
