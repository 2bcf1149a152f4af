# Floorplan and scan targets of the placed layout

FLOORPLAN_CHECK_DEF ?= build/flow/5_detail_place.def
FLOORPLAN_CHECK_CHAINS ?= build/flow/scan_chains.txt
FLOORPLAN_CHECK_SETTINGS ?= $(wildcard flow/*.mk flow/*.tcl)
# a DEF whose outline the layout keeps (a speed grade), in place of the utilization target
FLOORPLAN_CHECK_OUTLINE ?=
FLOORPLAN_CHECK_KIT := $(FLOW_HOME)/platforms/asap7/lef
FLOORPLAN_CHECK_LEFS ?= $(or $(strip $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)), \
	$(FLOORPLAN_CHECK_KIT)/asap7_tech_1x_201209.lef \
	$(wildcard $(FLOORPLAN_CHECK_KIT)/asap7sc7p5t_28_*_1x_220121a.lef) \
	$(FLOORPLAN_CHECK_KIT)/fakeram7_256x32.lef $(FLOORPLAN_CHECK_KIT)/fakeram_256x64.lef)

.PHONY: floorplan-check floorplan-check-fails
floorplan-check:
	python3 checks/floorplan_check.py $(FLOORPLAN_CHECK_DEF) $(addprefix --lef ,$(FLOORPLAN_CHECK_LEFS)) \
		--chains $(FLOORPLAN_CHECK_CHAINS) $(addprefix --settings ,$(FLOORPLAN_CHECK_SETTINGS)) \
		$(addprefix --outline-of ,$(FLOORPLAN_CHECK_OUTLINE))

# Each bad input in tests/cases must fail the check with its own miss.
floorplan-check-fails:
	out=$$(python3 checks/floorplan_check.py tests/cases/floorplan_pin_wrong_side.def \
		$(addprefix --lef ,$(FLOORPLAN_CHECK_LEFS)) --only pins); status=$$?; echo "$$out"; \
		test $$status -eq 1 && echo "$$out" | grep -q 'FAIL pins: 1 pins off their side: rx_tdata\[3\]'
	out=$$(python3 checks/floorplan_check.py tests/cases/floorplan_pin_wrong_side.def \
		$(addprefix --lef ,$(FLOORPLAN_CHECK_LEFS)) --only layers \
		--settings tests/cases/floorplan_signal_on_m9.mk); status=$$?; echo "$$out"; \
		test $$status -eq 1 && echo "$$out" | grep -q 'FAIL layers: signals routed on M2 to M9'
	out=$$(python3 checks/floorplan_check.py tests/cases/floorplan_pin_wrong_side.def \
		$(addprefix --lef ,$(FLOORPLAN_CHECK_LEFS)) --only utilization \
		--outline-of tests/cases/floorplan_outline_frozen.def); status=$$?; echo "$$out"; \
		test $$status -eq 1 && echo "$$out" | grep -q 'FAIL utilization: outline 0.000 0.000 270.000 135.000'
	@echo "the floorplan check failed on all three bad inputs, as it should"
