# Pictures of the placement by unit and of the global routes' congestion

ifndef FLOW_BUILD
include flow/config.mk
endif

PICTURE_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS := $(PICTURE_LEF_DIR)/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PICTURE_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PICTURE_LEF_DIR)/fakeram7_128x64.lef $(PICTURE_LEF_DIR)/fakeregfile_128x64.lef

UNIT_PICTURE_DEF ?= $(FLOW_BUILD)/13_final.def
UNIT_PICTURE_PNG ?= doc/ebe_units.png
CONGESTION_GUIDE ?= $(FLOW_BUILD)/reports/11_global_route.guide
CONGESTION_DEF ?= $(FLOW_BUILD)/11_global_route.def
CONGESTION_PICTURE_PNG ?= doc/ebe_congestion.png

.PHONY: flow-unit-picture flow-congestion-picture

# Cells coloured by unit, with the lanes' rows against the plan
flow-unit-picture:
	$(PYTHON) flow/unit_picture.py --def $(UNIT_PICTURE_DEF) $(addprefix --lef ,$(PICTURE_LEFS)) \
		--png $(UNIT_PICTURE_PNG)

# Use of every gcell by the global routes, against the router's own overflow report
flow-congestion-picture:
	$(PYTHON) flow/congestion_picture.py --def $(CONGESTION_DEF) --guide $(CONGESTION_GUIDE) \
		$(addprefix --lef ,$(PICTURE_LEFS)) --reserve-from flow/global_route.tcl \
		--router-log $(FLOW_BUILD)/11_global_route.log --router-report $(FLOW_BUILD)/reports/congestion.rpt \
		--png $(CONGESTION_PICTURE_PNG)

# Cell density and global-route use by region and by unit of release 1.2's layout, on release 1.1's route guides
.PHONY: region-use
region-use: build/eco1/13_final.odb build/flow/11_global_route.odb
	$(PYTHON) scripts/region_use.py --def build/eco1/13_final.def --plan build/flow/plan.json \
		--route-def build/flow/11_global_route.def --guide build/flow/reports/11_global_route.guide \
		$(addprefix --lef ,$(PICTURE_LEFS)) --json build/region_use.json
