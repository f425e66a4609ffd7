# Hand-off folder for chip integration

HANDOFF_DIR ?= build/handoff
HANDOFF_SCRATCH ?= build/handoff_scratch
HANDOFF_RUN ?= local

# Build folder of the design that ships: the ECO's, or the base layout's with DESIGN=base
HANDOFF_BUILD ?= $(if $(filter base,$(DESIGN)),$(FLOW_BUILD),$(ECO1_BUILD))
HANDOFF_VIEWS := $(HANDOFF_BUILD)/views
HANDOFF_FINAL := $(HANDOFF_BUILD)/final

# Arrivals of clk at SS: the mean at the port registers, which the port budgets count from, and the reference
# register of the resolved constraints
HANDOFF_ARRIVAL = $(HANDOFF_VIEWS)/clk_arrival.txt

.PHONY: handoff handoff-check handoff-check-bad

# Constraints of each mode as the timer holds them on the final layout, one session a mode
$(HANDOFF_VIEWS)/ebe_func_resolved.sdc: flow/write_constraints.tcl $(HANDOFF_BUILD)/13_final.odb $(FLOW_SDC) constraints/ebe_func_scan_off.sdc
	mkdir -p $(@D)
	FLOW_BUILD=$(HANDOFF_BUILD) FLOW_MODE_SDC="$(FLOW_SDC) constraints/ebe_func_scan_off.sdc" FLOW_SDC_OUT=$@ \
		FLOW_ARRIVAL_OUT=$(HANDOFF_ARRIVAL) $(call pnr_run,flow/write_constraints.tcl,$(HANDOFF_VIEWS)/constraints_func.log)

$(HANDOFF_VIEWS)/ebe_shift_resolved.sdc: flow/write_constraints.tcl $(HANDOFF_BUILD)/13_final.odb $(FLOW_SHIFT_SDC)
	mkdir -p $(@D)
	FLOW_BUILD=$(HANDOFF_BUILD) FLOW_MODE_SDC="$(FLOW_SHIFT_SDC)" FLOW_SDC_OUT=$@ \
		$(call pnr_run,flow/write_constraints.tcl,$(HANDOFF_VIEWS)/constraints_shift.log)

# Copy the views and write the manifest
handoff: $(SIGNOFF_VIEWS) $(HANDOFF_BUILD)/scan_chains.txt $(HANDOFF_VIEWS)/ebe_func_resolved.sdc \
		$(HANDOFF_VIEWS)/ebe_shift_resolved.sdc
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_FINAL)/ebe.gds $(HANDOFF_FINAL)/ebe.v $(HANDOFF_FINAL)/ebe.spef $(HANDOFF_DIR)/
	cp $(HANDOFF_VIEWS)/ebe.lef $(HANDOFF_VIEWS)/ebe_pins.csv $(foreach corner,$(CORNERS),$(HANDOFF_VIEWS)/ebe_$(corner).lib) \
		$(HANDOFF_DIR)/
	cp constraints/ebe_func.sdc constraints/ebe_func_scan_off.sdc constraints/ebe_shift.sdc $(HANDOFF_DIR)/
	cp $(HANDOFF_VIEWS)/ebe_func_resolved.sdc $(HANDOFF_VIEWS)/ebe_shift_resolved.sdc $(HANDOFF_DIR)/
	cp $(HANDOFF_BUILD)/scan_chains.txt $(HANDOFF_BUILD)/bumps.csv $(HANDOFF_DIR)/
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF_DIR) --run '$(HANDOFF_RUN)'

# Views against each other, the plan and the port budgets
handoff-check:
	$(PYTHON) scripts/check_handoff.py $(HANDOFF_DIR) --clock-arrival $(HANDOFF_ARRIVAL)

# The check must fail on spoiled copies of the folder
handoff-check-bad:
	$(PYTHON) scripts/test_check_handoff.py $(HANDOFF_DIR) --scratch $(HANDOFF_SCRATCH)/bad \
		--clock-arrival $(HANDOFF_ARRIVAL)
