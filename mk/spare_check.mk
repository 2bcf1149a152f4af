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
	--max-reach-um $(SPARE_CHECK_MAX_REACH_UM) $(addprefix --reference ,$(3)) $(addprefix --used ,$(4))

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

# Release 1.4, the metal-only change on release 1.3's routed layout: the spares on the change's
# used list carry the listed connections, and every other spare is as release 1.3 left it.
METAL_SPARE_FLOW ?= build/metal/flow
METAL_SPARE_CHECK_DIR ?= build/metal/checks/spare_check
METAL_SPARE_CHECK_DEF ?= $(METAL_SPARE_FLOW)/final.def
METAL_SPARE_CHECK_CHAINS ?= $(METAL_SPARE_FLOW)/scan_chains.txt
METAL_SPARE_CHECK_REFERENCE ?= $(SPARE_FLOW)/final.def
METAL_SPARE_CHECK_USED ?= $(METAL_SPARE_FLOW)/used_spares.txt
# release 1.3 unchanged, which the used list must not fit
METAL_SPARE_CHECK_BEFORE_DEF ?= $(METAL_SPARE_CHECK_REFERENCE)
METAL_SPARE_CHECK_BEFORE_CHAINS ?= $(SPARE_FLOW)/scan_chains.txt
METAL_SPARE_CHECK_BAD_SOURCE ?= $(METAL_SPARE_CHECK_DEF)

metal_spare_check = $(call spare_check,$(1),$(2),$(METAL_SPARE_CHECK_REFERENCE),$(METAL_SPARE_CHECK_USED))

.PHONY: metal-spare-check metal-spare-check-fails
metal-spare-check:
	mkdir -p $(METAL_SPARE_CHECK_DIR)
	$(call metal_spare_check,$(METAL_SPARE_CHECK_DEF),$(METAL_SPARE_CHECK_CHAINS)) | tee $(METAL_SPARE_CHECK_DIR)/spare_cells.txt

# The check must fail on release 1.3's layout, where no listed spare is rewired yet, naming the
# first spare of the list, and on a copy of the release 1.4 layout with an input of the first
# NAND2 or NOR2 spare outside the list moved onto a logic net, naming that pin and both nets.
metal-spare-check-fails:
	mkdir -p $(METAL_SPARE_CHECK_DIR)/bad
	spare=$$(awk '!/^[[:space:]]*#/ && NF {print $$1; exit}' $(METAL_SPARE_CHECK_USED) | tr -d '\\'); \
		out=$$($(call metal_spare_check,$(METAL_SPARE_CHECK_BEFORE_DEF),$(METAL_SPARE_CHECK_BEFORE_CHAINS))); status=$$?; \
		echo "$$out" | tee $(METAL_SPARE_CHECK_DIR)/bad/before_change.txt; \
		test -n "$$spare" && test $$status -eq 1 && echo "$$out" | grep -qF "FAIL used: $$spare/"
	python3 checks/break_spare.py $(METAL_SPARE_CHECK_BAD_SOURCE) $(METAL_SPARE_CHECK_DIR)/bad/unlisted_on_logic.def \
		$(addprefix --lef ,$(SPARE_CHECK_LEFS)) --used $(METAL_SPARE_CHECK_USED) | tee $(METAL_SPARE_CHECK_DIR)/bad/unlisted_on_logic.log
	moved=$$(sed -n 's/^break_spare: \([^ ]*\)\/\([^/ ]*\) moved from \([^ ]*\) to \(.*\), driven by .*/\1 is not on the used list but its \2 moved from \3 to \4/p' \
		$(METAL_SPARE_CHECK_DIR)/bad/unlisted_on_logic.log); \
		out=$$($(call metal_spare_check,$(METAL_SPARE_CHECK_DIR)/bad/unlisted_on_logic.def,$(METAL_SPARE_CHECK_CHAINS))); status=$$?; \
		echo "$$out" | tee $(METAL_SPARE_CHECK_DIR)/bad/unlisted_on_logic.txt; \
		test -n "$$moved" && test $$status -eq 1 && echo "$$out" | grep -qxF "FAIL used: $$moved"
	@echo "the metal spare check failed on both bad inputs, as it should"
