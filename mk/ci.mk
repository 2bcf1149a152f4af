# Continuous integration: every step runs, each with its own log, and the summary line
# counts them. A step that cannot run counts as failed. A step whose name stands in
# signoff/pending is a listed miss: it still runs and prints, and is counted as open.

include tools/eqcheck.mk

CI_DIR   := build/ci
CI_STEPS := function function-hangover mutant-proof ram-enables model cases flow equivalence early floorplan floorplan-fails

.PHONY: ci $(addprefix ci-,$(CI_STEPS))
ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@passed=0; failed=0; open=0; \
	for step in $(CI_STEPS); do \
	    start=$$(date +%s); \
	    listed=$$(awk -v key="$$step" '$$1 == key' signoff/pending 2>/dev/null); \
	    if $(MAKE) --no-print-directory ci-$$step > $(CI_DIR)/$$step.log 2>&1; then \
	        if [ -n "$$listed" ]; then \
	            failed=$$((failed + 1)); verdict="FAIL (passes but is listed in signoff/pending: remove the row)"; \
	        else \
	            passed=$$((passed + 1)); verdict=PASS; \
	        fi; \
	    elif [ -n "$$listed" ]; then \
	        open=$$((open + 1)); verdict="OPEN (a listed miss: $$listed)"; \
	        tail -n 10 $(CI_DIR)/$$step.log; \
	    else \
	        failed=$$((failed + 1)); verdict=FAIL; \
	        tail -n 25 $(CI_DIR)/$$step.log; \
	    fi; \
	    echo "$$verdict $$step ($$(( $$(date +%s) - start )) s, log $(CI_DIR)/$$step.log)"; \
	done; \
	echo "open steps, failing as listed in signoff/pending: $$open"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# RTL checks of the sign-off command: lock, design, testbench, mutants and coverage (from RTL freeze on)
ci-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage --out $(CI_DIR)/signoff-function

# The same checks on release 1.1, the patched copy of the RTL and testbench
ci-function-hangover:
	$(MAKE) --no-print-directory eco-source
	signoff run signoff/$(DESIGN)_$(ECO_NAME).toml --only lock,design,bench,mutants,coverage --out $(CI_DIR)/signoff-function-hangover

# The two mutants that the testbench cannot see, each with its bad-input run
ci-mutant-proof:
	$(MAKE) --no-print-directory mutant-proof mutant-proof-fails

ci-ram-enables:
	$(MAKE) --no-print-directory ram-enables ram-enables-fails

ci-model:
	$(MAKE) --no-print-directory model-test

# The committed cases must equal what the generator writes now
ci-cases:
	$(MAKE) --no-print-directory cases
	git diff --exit-code --stat -- tests/cases

# Synthesis through placement, with the scan swap and the stitch. Detailed placement is
# included because global placement leaves repair buffers unlegalized, some in the notch.
ci-flow:
	$(MAKE) --no-print-directory detail_place

ci-equivalence:
	$(MAKE) --no-print-directory equivalence

ci-early:
	signoff run signoff/$(DESIGN).toml --early $(FLOW)/5_detail_place.def --out $(CI_DIR)/signoff-early

ci-floorplan:
	$(MAKE) --no-print-directory floorplan-check FLOORPLAN_CHECK_DEF=$(FLOW)/5_detail_place.def

ci-floorplan-fails:
	$(MAKE) --no-print-directory floorplan-check-fails
