# 1.5 GHz grade: the flow in build/fast with the settings of flow/grade_fast.mk

GRADE_MAKE = $(MAKE) GRADE=fast DESIGN=fast CHECK_BUILD=build/checks_fast

.PHONY: fast-src fast-views fast-ci fast-checks

# Design description of the grade, from the patched copy of release 1.2
fast-src: eco1-src
	$(GRADE_MAKE) flow-grade-design

# Synthesis to GDS and views, with the pins of release 1.2's layout
fast-views: eco1-src $(ECO1_BUILD)/13_final.odb
	$(GRADE_MAKE) flow-views

# The grade's routed database, which the spared grade starts from, as the grade's own make builds it
ifeq ($(GRADE),)
build/fast/13_final.odb: eco1-src $(ECO1_BUILD)/13_final.odb FORCE
	$(GRADE_MAKE) flow-final
endif

# Flow through the post-route ECO stage with its summary check, the early sign-off run and the floorplan check
fast-ci: eco1-src fast-src $(ECO1_BUILD)/13_final.odb
	$(GRADE_MAKE) flow-ci flow-early

# The project's own checks on the grade's layout, against the patched RTL, and its feed points
fast-checks: fast-views fast-src
	$(GRADE_MAKE) check-reset check-scan check-latency check-layout check-equiv check-feeds
