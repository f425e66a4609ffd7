# Diagnosis of the static drop of a sign-off run: drop by layer and maps of both rails

ifndef FLOW_BUILD
include flow/config.mk
endif

# Sign-off run to read, and its name in tables and pictures
IR_RUN ?= build/signoff/ebe
IR_RUN_NAME ?= $(notdir $(IR_RUN))
IR_OUT ?= build/ir_layers/$(IR_RUN_NAME)
IR_JOBS ?= 8
IR_NODES ?= 3
IR_FACTOR ?= 1.25
IR_MAPS_PNG ?= doc/ebe_ir_rails.png

.PHONY: ir-layers ir-maps

# Drop made in each layer at the worst nodes of each rail, by solves with layers taken as ideal
ir-layers:
	$(PYTHON) scripts/ir_layers.py --run $(IR_RUN) --name $(IR_RUN_NAME) --config $(SIGNOFF_CONFIG) \
		--odb $(FLOW_BUILD)/13_final.odb --def $(FLOW_BUILD)/13_final.def --bumps $(FLOW_BUILD)/bumps.tcl \
		--setrc $(FLOW_HOME)/platforms/asap7/setRC.tcl --tech-lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
		--pnr "$(PNR_SOLO)" --jobs $(IR_JOBS) --nodes $(IR_NODES) --out $(IR_OUT) --json $(IR_OUT)/ir_layers.json \
		--rst runs/ir_layers_$(IR_RUN_NAME).inc

# Drop of both rails at IR_FACTOR times the peak, bumps and macros drawn
ir-maps:
	$(PYTHON) scripts/ir_map.py $(IR_RUN) --run $(IR_RUN_NAME) --factor $(IR_FACTOR) --nets VDD VSS \
		--bumps $(FLOW_BUILD)/bumps.csv --bump-settings $(FLOW_BUILD)/bumps.tcl --plan $(FLOW_BUILD)/plan.json \
		--png $(IR_MAPS_PNG)
