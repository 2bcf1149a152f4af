# Spare cell clusters of release 1.3

SPARE_FLOW ?= build/spares/flow
SPARE_CHECK_DIR ?= build/spares/checks/spare_check
SPARE_CHECK_DEF ?= $(SPARE_FLOW)/final.def
# a routed layout is held to its placed one
SPARE_CHECK_REFERENCE ?= $(if $(filter %final.def,$(SPARE_CHECK_DEF)),$(dir $(SPARE_CHECK_DEF))5_detail_place.def)
SPARE_CHECK_CHAINS ?= $(SPARE_FLOW)/scan_chains.txt
SPARE_CHECK_MAX_REACH_UM ?= 20
SPARE_CHECK_LEFS ?= $(FLOORPLAN_CHECK_LEFS)
SPARE_CHECK_BAD_SOURCE ?= $(SPARE_FLOW)/5_detail_place.def
# release 1.2, laid out without spares
SPARE_CHECK_PLAIN_DEF ?= build/fast/flow/final.def
SPARE_CHECK_PLAIN_CHAINS ?= build/fast/flow/scan_chains.txt

spare_check = python3 checks/spare_cells.py $(1) $(addprefix --lef ,$(SPARE_CHECK_LEFS)) --chains $(2) \
	--max-reach-um $(SPARE_CHECK_MAX_REACH_UM) $(addprefix --reference ,$(3))

.PHONY: spare-check spare-check-fails
spare-check:
	mkdir -p $(SPARE_CHECK_DIR)
	$(call spare_check,$(SPARE_CHECK_DEF),$(SPARE_CHECK_CHAINS),$(SPARE_CHECK_REFERENCE)) | tee $(SPARE_CHECK_DIR)/spare_cells.txt

# The check must fail on release 1.2, which has no spares, and on a copy of the spares layout with
# one NAND2 input of the first cluster moved from its tie net onto a logic net.
spare-check-fails:
	mkdir -p $(SPARE_CHECK_DIR)/bad
	out=$$($(call spare_check,$(SPARE_CHECK_PLAIN_DEF),$(SPARE_CHECK_PLAIN_CHAINS))); status=$$?; \
		echo "$$out" | tee $(SPARE_CHECK_DIR)/bad/no_spares.txt; \
		test $$status -eq 1 && echo "$$out" | grep -q '^FAIL spares: no spare cells'
	python3 checks/break_spare.py $(SPARE_CHECK_BAD_SOURCE) $(SPARE_CHECK_DIR)/bad/input_on_logic.def \
		$(addprefix --lef ,$(SPARE_CHECK_LEFS)) | tee $(SPARE_CHECK_DIR)/bad/input_on_logic.log
	pin=$$(sed -n 's/^break_spare: \([^ ]*\) moved from .*/\1/p' $(SPARE_CHECK_DIR)/bad/input_on_logic.log); \
		out=$$($(call spare_check,$(SPARE_CHECK_DIR)/bad/input_on_logic.def,$(SPARE_CHECK_CHAINS))); status=$$?; \
		echo "$$out" | tee $(SPARE_CHECK_DIR)/bad/input_on_logic.txt; \
		test -n "$$pin" && test $$status -eq 1 && echo "$$out" | grep -qF "FAIL ties: $$pin is on net "
	@echo "the spare check failed on both bad inputs, as it should"
