# Hand-off folder for chip integration

HANDOFF_DIR ?= build/handoff
HANDOFF_SCRATCH ?= build/handoff_scratch
HANDOFF_RUN ?= local

# Arrivals of clk at SS: the mean at the port registers, which the port budgets count from, and the reference
# register of the resolved constraints
HANDOFF_ARRIVAL = $(VIEWS)/clk_arrival.txt

.PHONY: handoff handoff-check handoff-check-bad

# Constraints of each mode as the timer holds them on the final layout, one session a mode
$(VIEWS)/ebe_func_resolved.sdc: flow/write_constraints.tcl $(FLOW_BUILD)/13_final.odb $(FLOW_SDC) constraints/ebe_func_scan_off.sdc
	FLOW_MODE_SDC="$(FLOW_SDC) constraints/ebe_func_scan_off.sdc" FLOW_SDC_OUT=$@ FLOW_ARRIVAL_OUT=$(HANDOFF_ARRIVAL) \
		$(call pnr_run,flow/write_constraints.tcl,$(VIEWS)/constraints_func.log)

$(VIEWS)/ebe_shift_resolved.sdc: flow/write_constraints.tcl $(FLOW_BUILD)/13_final.odb $(FLOW_SHIFT_SDC)
	FLOW_MODE_SDC="$(FLOW_SHIFT_SDC)" FLOW_SDC_OUT=$@ \
		$(call pnr_run,flow/write_constraints.tcl,$(VIEWS)/constraints_shift.log)

# Copy the views and write the manifest
handoff: flow-views $(FLOW_BUILD)/scan_chains.txt $(VIEWS)/ebe_func_resolved.sdc $(VIEWS)/ebe_shift_resolved.sdc
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(FINAL)/ebe.gds $(FINAL)/ebe.v $(FINAL)/ebe.spef $(HANDOFF_DIR)/
	cp $(VIEWS)/ebe.lef $(VIEWS)/ebe_pins.csv $(foreach corner,$(CORNERS),$(VIEWS)/ebe_$(corner).lib) $(HANDOFF_DIR)/
	cp constraints/ebe_func.sdc constraints/ebe_func_scan_off.sdc constraints/ebe_shift.sdc $(HANDOFF_DIR)/
	cp $(VIEWS)/ebe_func_resolved.sdc $(VIEWS)/ebe_shift_resolved.sdc $(HANDOFF_DIR)/
	cp $(FLOW_BUILD)/scan_chains.txt $(FLOW_BUILD)/bumps.csv $(HANDOFF_DIR)/
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF_DIR) --run '$(HANDOFF_RUN)'

# Views against each other, the plan and the port budgets
handoff-check:
	$(PYTHON) scripts/check_handoff.py $(HANDOFF_DIR) --clock-arrival $(HANDOFF_ARRIVAL)

# The check must fail on spoiled copies of the folder
handoff-check-bad:
	$(PYTHON) scripts/test_check_handoff.py $(HANDOFF_DIR) --scratch $(HANDOFF_SCRATCH)/bad \
		--clock-arrival $(HANDOFF_ARRIVAL)
