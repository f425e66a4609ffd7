# Tool commands of the short checks

CHECK_THREADS ?= 4
EQUIV_BUDGET_S ?= 3600

# Clock gates in the netlist as cells, or as the enables of the RTL where synthesis made them
EQUIV_CLOCK_GATES ?= as_cells

# Simulator command of the benches in tests/
# The runners fill in {top} and {files}. The kit's cell models run without their timing checks and delays.
CHECK_SIMULATE = $(SIM) sim -nospecify --seed 1 --threads $(CHECK_THREADS) --top {top} -f {files}

# Run an OpenROAD script in the router: $(1) is the script, $(2) the log, $(3) the prefix of the lines to show
define check_pnr
	$(PNR) -exit -no_splash -threads $(CHECK_THREADS) $(1) > $(2) 2>&1; status=$$?; \
	grep '^$(3):' $(2); \
	[ $$status -eq 0 ] || ( grep -q '^$(3): FAIL' $(2) || tail -5 $(2); echo "$(3): FAIL exit $$status, log in $(2)"; exit 1 )
endef

# Slow-corner libraries of the equivalence job, macros last
EQUIV_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBERTY := $(foreach vt,LVT RVT SLVT,$(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(foreach group,SIMPLE AO OA,$(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz)) \
	$(EQUIV_LIB_DIR)/fakeram7_128x64.lib $(EQUIV_LIB_DIR)/fakeregfile_128x64.lib
equiv_comma := ,
equiv_space := $(subst ,, )
EQUIV_LIBERTY_LIST = $(subst $(equiv_space),$(equiv_comma) ,$(strip $(patsubst %,'%',$(EQUIV_LIBERTY))))

# Prove a netlist equal to the RTL: $(1) is the netlist, $(2) the job folder, $(3) equal or different
# The checker refuses a path through a symbolic link and inputs in its own folder, so it runs in the real
# folder with its inputs one below. Exit 0 is equal, 1 a difference, 2 no answer, and more a refusal.
define equiv_run
	rm -rf $(2) && mkdir -p $(2)/in
	@echo "equiv: reference of the RTL at $(LANES) lanes without scan_out"
	$(SYNTH) ref --top ebe -G LANES=$(LANES) $(addprefix --lib ,$(EQUIV_LIBERTY)) --remove-port scan_out \
		--findings $(2)/in/findings.txt -o $(2)/in/ref.v $(CHECK_RTL_SOURCES) > $(2)/ref.log 2>&1 \
		|| { tail -20 $(2)/ref.log; echo "equiv: FAIL no reference of the RTL"; exit 1; }
	$(PYTHON) scripts/drop_ports.py $(1) --top ebe --port scan_out -o $(2)/in/net.v
	sed -e "s|@TOP@|ebe|" -e "s|@LIBERTY@|$(EQUIV_LIBERTY_LIST)|" -e "s|@THREADS@|$(CHECK_THREADS)|" \
		-e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" -e "s|@CLOCK_GATES@|$(EQUIV_CLOCK_GATES)|" tools/equiv.yaml.in > $(2)/job.yaml
	@echo "equiv: proving $(1) against the RTL, scan_en held low"
	@cd "$$(realpath $(2))" && start=$$(date +%s) && \
	{ $(EQUIV) --config job.yaml > run.log 2>&1; code=$$?; } ; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -h -e "Verdict" -e "Found difference" run.log | sed 's/^.*\[eqcheck\] /equiv: /' | head -8; \
	case "$(3)/$$code" in \
	equal/0) echo "equiv: PASS $(1) equals the RTL ($$seconds s)";; \
	different/1) echo "equiv: PASS the difference in $(1) was found ($$seconds s)";; \
	*/1) echo "equiv: FAIL $(1) differs from the RTL ($$seconds s), log in $(2)/equiv.log"; exit 1;; \
	*/0) echo "equiv: FAIL $(1) was proved equal, but it should differ ($$seconds s)"; exit 1;; \
	*/2) echo "equiv: FAIL no answer on $(1) ($$seconds s), open points in $(2)/equiv.log"; exit 1;; \
	*) echo "equiv: FAIL the checker stopped with exit $$code on $(1)"; tail -20 run.log; exit 1;; \
	esac
endef
