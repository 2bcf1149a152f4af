# Reset reach on release 1.5's RTL, and on release 1.4's as the bad input

RESET_REACH_DESIGN     ?= eco/resets/design.json
RESET_REACH_DIR        ?= build/resets/checks/reset_reach
RESET_REACH_BAD_DESIGN ?= eco/metal/design.json
RESET_REACH_MODELS     ?= $(wildcard tb/models/*.sv)
RESET_REACH_CPUS       ?= $(CHECK_CPUS)

reset_reach = taskset -c $(RESET_REACH_CPUS) python3 checks/reset_reach.py --design $(1) --dir $(2) \
	--models $(RESET_REACH_MODELS) --parameter TAPS=$(TAPS)

.PHONY: reset-reach reset-reach-fails
reset-reach: resets-source
	mkdir -p $(RESET_REACH_DIR)
	$(call reset_reach,$(RESET_REACH_DESIGN),$(RESET_REACH_DIR)) | tee $(RESET_REACH_DIR)/reset_reach.txt

# The small cases first, then release 1.4, whose register file image and core-side settings take
# their load enables straight from the other domain's reset synchronizer. The check must fail there
# with a fault verdict and name both.
reset-reach-fails: metal-source
	mkdir -p $(RESET_REACH_DIR)/bad
	taskset -c $(RESET_REACH_CPUS) python3 checks/reset_reach.py --self-test --dir $(RESET_REACH_DIR)/self_test \
		| tee $(RESET_REACH_DIR)/self_test.txt
	out=$$($(call reset_reach,$(RESET_REACH_BAD_DESIGN),$(RESET_REACH_DIR)/bad)); status=$$?; \
		echo "$$out" | tee $(RESET_REACH_DIR)/bad/reset_reach.txt; \
		test $$status -eq 1 \
		&& echo "$$out" | grep -q '^FAIL reach: u_config_sync\.u_core_reset_pclk reaches u_apb_registers\.image_step\[' \
		&& echo "$$out" | grep -q '^FAIL reach: u_config_sync\.u_apb_reset_core reaches u_config_sync\.cfg_step\[' \
		&& echo "$$out" | tail -1 | grep -qx 'RESET REACH FAIL'
	@echo "the reset reach check failed on release 1.4's RTL, as it should"
