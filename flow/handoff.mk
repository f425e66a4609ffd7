# Hand-off folder for chip integration

HANDOFF_DIR ?= build/handoff$(if $(filter-out eco1,$(DESIGN)),_$(DESIGN))
HANDOFF_SCRATCH ?= build/handoff_scratch
HANDOFF_RUN ?= local

# Build folder of the design: release 1.1's with DESIGN=base, release 1.2's with DESIGN=eco1, the 1.5 GHz grade's
# with DESIGN=fast, those with spare cells, and the compact design and release 1.4's two designs with the BIST
# result ECO
HANDOFF_BUILD_base := $(FLOW_BUILD)
HANDOFF_BUILD_eco1 := $(ECO1_BUILD)
HANDOFF_BUILD_fast := build/fast
HANDOFF_BUILD_spare := build/spare
HANDOFF_BUILD_fast_spare := build/fast_spare
HANDOFF_BUILD_eco2 := build/bist_eco2
HANDOFF_BUILD_fast_eco2 := build/bist_fast_eco2
HANDOFF_BUILD_compact := build/bist_compact
HANDOFF_BUILD_lowpower := $(BIST_ECO_BUILD)
HANDOFF_BUILD_singleport := build/singleport
HANDOFF_BUILD ?= $(HANDOFF_BUILD_$(DESIGN))

# Title of the folder's README
HANDOFF_TITLE_base := release 1.1 at 1.35 GHz
HANDOFF_TITLE_eco1 := release 1.2 at 1.35 GHz
HANDOFF_TITLE_fast := 1.5 GHz grade of release 1.2
HANDOFF_TITLE_spare := release 1.2 at 1.35 GHz with spare cells
HANDOFF_TITLE_fast_spare := 1.5 GHz grade with spare cells
HANDOFF_TITLE_eco2 := release 1.9 at 1.35 GHz: release 1.2 with spare cells, ECO 2 and the BIST result ECO from spares
HANDOFF_TITLE_fast_eco2 := release 1.9 at 1.5 GHz: the grade with spare cells, ECO 2 and the BIST result ECO from spares
HANDOFF_TITLE_compact := release 1.9 at 1.35 GHz: the compact design of release 1.5 with the BIST result ECO from spares
HANDOFF_TITLE_lowpower := release 1.8 at 1.35 GHz: the low-power design of release 1.6 with the BIST result ECO, a drop-in for the compact design
HANDOFF_TITLE_singleport := the single-port derivative of the low-power design at 1.35 GHz, on an outline of its own, not released

# Lists of the spares and of those that the metal-only ECOs use, among the views where the design has them
HANDOFF_SPARES := $(if $(filter spare fast_spare eco2 fast_eco2 compact lowpower singleport,$(DESIGN)),spares.csv)
HANDOFF_USED := $(if $(filter eco2 fast_eco2 compact,$(DESIGN)),spares_used.csv)

# Static drop of each rail at the peak and at 1.25 times, from the design's sign-off run, where it has its own
# bump map and grid
HANDOFF_IR_DESIGNS := compact lowpower singleport
# The single-port design's drop comes from its measurement run (make singleport-measure), since the sign-off's
# power check stops on the locked register-file figure
HANDOFF_IR_RUN_singleport := build/signoff/singleport_measure
HANDOFF_IR_NAME_singleport = $(HANDOFF_IR_RUN_NAME)
HANDOFF_IR_RUN_NAME ?= local
HANDOFF_IR_RUN ?= $(or $(HANDOFF_IR_RUN_$(DESIGN)),build/signoff/release_$(basename $(notdir $(SIGNOFF_CONFIG))))
HANDOFF_IR := $(if $(filter $(HANDOFF_IR_DESIGNS),$(DESIGN)),ir_drop.csv)

# A drop-in design keeps each rail within its predecessor's worse rail
# The low-power design's VSS reads 1.61% where the compact design's read 1.48%, so a chip that sized its VSS share
# to the compact design's own figure checks it again (doc/integration.rst).
HANDOFF_IR_CAPS_lowpower := VDD=1.69 VSS=1.69
# The single-port design keeps each rail within release 1.6's worse rail
HANDOFF_IR_CAPS_singleport := VDD=1.61 VSS=1.61
HANDOFF_IR_CAPS := $(addprefix --ir-rail-max=,$(HANDOFF_IR_CAPS_$(DESIGN)))

# Function constraints of the design's clock, handed off as ebe_func.sdc
HANDOFF_FUNC_SDC := $(if $(filter fast fast_spare fast_eco2,$(DESIGN)),constraints/ebe_fast_func.sdc,constraints/ebe_func.sdc)
HANDOFF_VIEWS := $(HANDOFF_BUILD)/views
HANDOFF_FINAL := $(HANDOFF_BUILD)/final

# Arrivals of clk at SS: the mean at the port registers, which the port budgets count from, and the reference
# register of the resolved constraints
HANDOFF_ARRIVAL = $(HANDOFF_VIEWS)/clk_arrival.txt

.PHONY: handoff handoff-check handoff-check-bad

# Constraints of each mode as the timer holds them on the final layout, one session a mode
$(HANDOFF_VIEWS)/ebe_func_resolved.sdc: flow/write_constraints.tcl $(HANDOFF_BUILD)/13_final.odb $(HANDOFF_FUNC_SDC) \
		constraints/ebe_func_scan_off.sdc
	mkdir -p $(@D)
	FLOW_BUILD=$(HANDOFF_BUILD) FLOW_MODE_SDC="$(HANDOFF_FUNC_SDC) constraints/ebe_func_scan_off.sdc" FLOW_SDC_OUT=$@ \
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
	cp $(HANDOFF_FUNC_SDC) $(HANDOFF_DIR)/ebe_func.sdc
	cp constraints/ebe_func_scan_off.sdc constraints/ebe_shift.sdc $(HANDOFF_DIR)/
	cp $(HANDOFF_VIEWS)/ebe_func_resolved.sdc $(HANDOFF_VIEWS)/ebe_shift_resolved.sdc $(HANDOFF_DIR)/
	cp $(HANDOFF_BUILD)/scan_chains.txt $(HANDOFF_BUILD)/bumps.csv $(addprefix $(HANDOFF_BUILD)/,$(HANDOFF_SPARES) \
		$(HANDOFF_USED)) $(HANDOFF_DIR)/
	$(if $(HANDOFF_IR),$(PYTHON) scripts/handoff_ir.py --report $(HANDOFF_IR_RUN)/report.json \
		--run '$(or $(HANDOFF_IR_NAME_$(DESIGN)),$(HANDOFF_RUN))' $(if $(HANDOFF_IR_NAME_$(DESIGN)),--measurement) \
		--csv $(HANDOFF_DIR)/ir_drop.csv)
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF_DIR) --run '$(HANDOFF_RUN)' --design '$(HANDOFF_TITLE_$(DESIGN))' \
		$(if $(HANDOFF_SPARES),--spares) $(if $(HANDOFF_USED),--used) $(if $(HANDOFF_IR),--ir)

# Views against each other, the plan and the port budgets
handoff-check:
	$(PYTHON) scripts/check_handoff.py $(HANDOFF_DIR) --clock-arrival $(HANDOFF_ARRIVAL) $(HANDOFF_IR_CAPS)

# The check must fail on spoiled copies of the folder
handoff-check-bad:
	$(PYTHON) scripts/test_check_handoff.py $(HANDOFF_DIR) --scratch $(HANDOFF_SCRATCH)/bad \
		--clock-arrival $(HANDOFF_ARRIVAL) $(HANDOFF_IR_CAPS)
