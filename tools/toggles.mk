# Toggle coverage of the RTL under the testbench

PYTHON ?= python3
DESIGN_JSON ?= build/verify/src/design.json
TOGGLE_NAME ?= $(notdir $(patsubst %/src,%,$(patsubst %/,%,$(dir $(abspath $(DESIGN_JSON))))))
TOGGLE_BUILD ?= build/toggles/$(TOGGLE_NAME)
TOGGLE_THREADS ?= 4
TOGGLE_PERIOD_NS ?= 0.7407
TOGGLE_SCOPE ?= ebe_tb.dut

# The simulator's own build (poppy verilate --coverage-toggle) writes no counts (warning PVCOVER), so the bench
# is built with Verilator, which the sign-off runs it in as well.
TOGGLE_VERILATOR ?= verilator

# Verilator drops toggle points of a signal wider than 256 bits by default, which takes out the window and the
# macros' data buses, so the limit is raised above the widest signal of the RTL.
TOGGLE_MAX_WIDTH ?= 4096

# Instances of a module that is not inlined share its counters, and the writer sums every instance's points
# into one. The bench is flattened and asks the writer for points per instance, or the 32 lanes count as one.
TOGGLE_OPTIONS = --binary --timing --flatten --coverage-toggle --coverage-max-width $(TOGGLE_MAX_WIDTH) \
	-Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
	--x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
	-j $(TOGGLE_THREADS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=" --prefix Vbench -o bench

# Macro and cell models of the bench, outside the coverage
define toggle_models
/* verilator coverage_off */
`timescale 1ns/1ps
`include "$(CURDIR)/macros/fakeram7_128x64.v"
`include "$(CURDIR)/macros/fakeregfile_128x64.v"

module ICGx1_ASAP7_75t_R (output logic GCLK, input logic CLK, input logic ENA, input logic SE);
  logic state;
  always_latch if (!CLK) state = ENA | SE;
  assign GCLK = CLK & state;
endmodule

module INVx2_ASAP7_75t_R (output logic Y, input logic A);
  assign Y = ~A;
endmodule

module AO22x2_ASAP7_75t_R (output logic Y, input logic A1, input logic A2, input logic B1, input logic B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module toggle_per_instance;
  initial $$c("Verilated::threadContextp()->coveragep()->forcePerInstance(true);");
endmodule

bind ebe_tb toggle_per_instance toggle_per_instance ();
endef

.PHONY: bench-toggles

$(TOGGLE_BUILD):
	mkdir -p $@

$(TOGGLE_BUILD)/models.sv: tools/toggles.mk | $(TOGGLE_BUILD)
	$(file >$@,$(toggle_models))
	@echo "toggles: bench models in $@"

# Build the bench, run every run of the design description, and merge the runs
# The bench's build runs make on its own makefile, so this make's flags and variables are kept from it.
bench-toggles: $(TOGGLE_BUILD)/models.sv
	@test -f $(DESIGN_JSON) || { echo "toggles: FAIL no design description $(DESIGN_JSON)"; exit 1; }
	@rm -rf $(TOGGLE_BUILD)/obj $(TOGGLE_BUILD)/runs && mkdir -p $(TOGGLE_BUILD)/runs

	@echo "toggles: building the bench of $(DESIGN_JSON) in $(TOGGLE_BUILD)"
	@start=$$(date +%s); \
	MAKEFLAGS= $(TOGGLE_VERILATOR) $(TOGGLE_OPTIONS) --Mdir $(TOGGLE_BUILD)/obj \
		--top-module $$(jq -r '.bench.top' $(DESIGN_JSON)) --timescale $$(jq -r '.bench.timescale' $(DESIGN_JSON)) \
		$$(jq -r '[.files[], .bench.files[] | sub("/[^/]*$$"; "")] + .inc + .bench.inc | unique[] | "-I" + .' \
			$(DESIGN_JSON)) \
		$(TOGGLE_BUILD)/models.sv $$(jq -r '.files[], .bench.files[]' $(DESIGN_JSON)) \
		> $(TOGGLE_BUILD)/build.log 2>&1 \
		|| { tail -20 $(TOGGLE_BUILD)/build.log; echo "toggles: FAIL build, log in $(TOGGLE_BUILD)/build.log"; exit 1; }; \
	echo "toggles: built in $$(( $$(date +%s) - start )) s"

	@jq -r '.bench.plusargs[]' $(DESIGN_JSON) > $(TOGGLE_BUILD)/runs.txt
	@start=$$(date +%s); failed=0; files=""; \
	while read -r plusargs; do \
		name=$$(echo "$$plusargs" | sed -e 's/^+//' -e 's/ +/,/g'); \
		log=$(TOGGLE_BUILD)/runs/$$name.log; \
		$(TOGGLE_BUILD)/obj/bench +verilator+seed+1 $$plusargs +period_ns=$(TOGGLE_PERIOD_NS) \
			+verilator+coverage+file+$(TOGGLE_BUILD)/runs/$$name.dat > $$log 2>&1 < /dev/null; \
		verdict=$$(grep -v '^- ' $$log | tail -1); \
		if [ "$$verdict" = "BENCH PASS" ]; then echo "toggles: $$name passed"; \
		else echo "toggles: FAIL $$name ended with '$$verdict', log in $$log"; failed=$$((failed + 1)); fi; \
		files="$$files $(TOGGLE_BUILD)/runs/$$name.dat"; \
	done < $(TOGGLE_BUILD)/runs.txt; \
	echo "toggles: $$(wc -l < $(TOGGLE_BUILD)/runs.txt) runs in $$(( $$(date +%s) - start )) s"; \
	[ $$failed -eq 0 ] || { echo "toggles: FAIL $$failed runs did not pass"; exit 1; }; \
	$(PYTHON) scripts/toggle_summary.py --scope $(TOGGLE_SCOPE) --uncovered $(TOGGLE_BUILD)/uncovered.txt $$files \
		> $(TOGGLE_BUILD)/summary.txt; \
	status=$$?; cat $(TOGGLE_BUILD)/summary.txt; exit $$status
