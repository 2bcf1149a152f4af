# Continuous integration: every step runs, each with its own log, and the
# summary line counts them. A step that cannot run counts as failed.

CI_DIR   := build/ci
CI_STEPS := function model cases flow equivalence early floorplan floorplan-fails

.PHONY: ci $(addprefix ci-,$(CI_STEPS))
ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory ci-$$step > $(CI_DIR)/$$step.log 2>&1; then \
	        passed=$$((passed + 1)); verdict=PASS; \
	    else \
	        failed=$$((failed + 1)); verdict=FAIL; \
	        tail -n 25 $(CI_DIR)/$$step.log; \
	    fi; \
	    echo "$$verdict $$step ($$(( $$(date +%s) - start )) s, log $(CI_DIR)/$$step.log)"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# RTL checks of the sign-off command: lock, design, testbench and mutants
ci-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants --out $(CI_DIR)/signoff-function

ci-model:
	$(MAKE) --no-print-directory model-test

# The committed cases must equal what the generator writes now
ci-cases:
	$(MAKE) --no-print-directory cases
	git diff --exit-code --stat -- tests/cases

# Synthesis through global placement, with the scan swap and stitch
ci-flow:
	$(MAKE) --no-print-directory global_place

ci-equivalence:
	$(MAKE) --no-print-directory equivalence

ci-early:
	signoff run signoff/$(DESIGN).toml --early $(FLOW)/4_global_place.def --out $(CI_DIR)/signoff-early

ci-floorplan:
	$(MAKE) --no-print-directory floorplan-check FLOORPLAN_CHECK_DEF=$(FLOW)/4_global_place.def

ci-floorplan-fails:
	$(MAKE) --no-print-directory floorplan-check-fails
