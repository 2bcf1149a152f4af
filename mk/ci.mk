# Continuous integration: every step runs, each with its own log, and the summary line
# counts them. A step that cannot run counts as failed. A step whose name stands in
# signoff/pending is a listed miss: it still runs and prints, and is counted as open.

CI_DIR   := build/ci
CI_STEPS := function function-resets metal-patch resets-patch resets-bench-fails reset-reach model cases flow \
            equivalence early floorplan metal-query-fails floorplan-fails fast-flow fast-equivalence fast-floorplan \
            spares-flow spares-equivalence spares-early spares-floorplan spares-check resets-flow resets-equivalence \
            resets-early resets-floorplan
# Steps joined by + run one after the other, since each needs the last one's layout or shares
# its cores; the chains run side by side.
# These moved to make signoff, which runs them beside the first sign-off run, because the RTL or
# layout that they judge is released and locked and each of them took 10 to 25 minutes of CI:
# function-hangover and function-fast (release 1.1's RTL and bench, also judged by the whole
# sign-off runs of releases 1.1 and 1.2), fast-early (release 1.2's placement, whose routed
# layout its whole run judges), mutant-proof and ram-enables (release 1.0's RTL), and
# phase-sweep-fails (release 1.1's bench), and with release 1.5 function-metal and metal-bench-fails
# (release 1.4's RTL and bench).
CI_CHAINS := function metal-patch+resets-patch+function-resets model+cases+floorplan-fails+reset-reach+resets-bench-fails \
             flow+equivalence+early+floorplan+metal-query-fails \
             fast-flow+fast-equivalence+fast-floorplan+spares-flow+spares-equivalence+spares-early+spares-floorplan+spares-check \
             resets-flow+resets-equivalence+resets-early+resets-floorplan

.PHONY: ci $(addprefix ci-,$(CI_STEPS))
ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@# the patched copies that the grade and releases 1.4 and 1.5 read, made once ahead of the chains
	@$(MAKE) --no-print-directory eco-source metal-source resets-source > $(CI_DIR)/eco-source.log 2>&1 || { cat $(CI_DIR)/eco-source.log; exit 1; }
	@for chain in $(CI_CHAINS); do \
	    ( for step in $$(echo $$chain | tr + ' '); do \
	        start=$$(date +%s); \
	        $(MAKE) --no-print-directory ci-$$step > $(CI_DIR)/$$step.log 2>&1; \
	        echo "$$? $$(( $$(date +%s) - start ))" > $(CI_DIR)/$$step.status; \
	    done ) & \
	done; \
	wait
	@passed=0; failed=0; open=0; \
	for step in $(CI_STEPS); do \
	    read status seconds < $(CI_DIR)/$$step.status 2>/dev/null || { status=255; seconds=0; }; \
	    listed=$$(awk -v key="$$step" '$$1 == key' signoff/pending 2>/dev/null); \
	    if [ "$$status" -eq 0 ]; then \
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
	        tail -n 25 $(CI_DIR)/$$step.log 2>/dev/null; \
	    fi; \
	    echo "$$verdict $$step ($$seconds s, log $(CI_DIR)/$$step.log)"; \
	done; \
	echo "open steps, failing as listed in signoff/pending: $$open"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# RTL checks of the sign-off command: lock, design, testbench, mutants and coverage (from RTL freeze on)
ci-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage --out $(CI_DIR)/signoff-function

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

# The speed grade: synthesis at 833 ps through placement, its equivalence with release 1.1's RTL
# and its floorplan check against release 1.1's outline, on cores of its own
FAST_CI_CPUS := CPUS=8-11 PLACE_CPUS=7-14

ci-fast-flow:
	$(MAKE) --no-print-directory fast-detail_place $(FAST_CI_CPUS)

ci-fast-equivalence:
	$(MAKE) --no-print-directory equivalence EQ_DESIGN=$(FAST_DESIGN) EQ_NETLIST=$(FAST_FLOW)/scan_stitched.v \
	    EQ_HINTS=$(FAST_FLOW)/1_synth_stages EQ_FOLDER=equivalence_fast EQ_CPUS=8-11

# Release 1.1's final layout is not built here, so the outline is held to a DEF of its outline.
ci-fast-floorplan:
	$(MAKE) --no-print-directory floorplan-check FLOORPLAN_CHECK_DEF=$(FAST_FLOW)/5_detail_place.def \
	    FLOORPLAN_CHECK_CHAINS=$(FAST_FLOW)/scan_chains.txt FLOORPLAN_CHECK_OUTLINE=tests/cases/floorplan_outline_frozen.def

# Release 1.3: the grade's netlist placed again with spare cells, after the grade's steps and on
# their cores, since it takes the grade's synthesis. The spare check runs on the placed layout,
# and its bad inputs are release 1.2's placed layout and a copy of this one with a spare gate's
# input wired into the logic.
ci-spares-flow:
	$(MAKE) --no-print-directory spares-detail_place $(FAST_CI_CPUS)

ci-spares-equivalence:
	$(MAKE) --no-print-directory equivalence EQ_DESIGN=$(FAST_DESIGN) EQ_NETLIST=$(SPARES_FLOW)/scan_stitched.v \
	    EQ_HINTS=$(SPARES_FLOW)/1_synth_stages EQ_FOLDER=equivalence_spares EQ_CPUS=8-11

ci-spares-early:
	signoff run signoff/$(DESIGN)_spares.toml --early $(SPARES_FLOW)/5_detail_place.def --out $(CI_DIR)/signoff-early-spares

ci-spares-floorplan:
	$(MAKE) --no-print-directory floorplan-check FLOORPLAN_CHECK_DEF=$(SPARES_FLOW)/5_detail_place.def \
	    FLOORPLAN_CHECK_CHAINS=$(SPARES_FLOW)/scan_chains.txt FLOORPLAN_CHECK_OUTLINE=tests/cases/floorplan_outline_frozen.def

ci-spares-check:
	$(MAKE) --no-print-directory spare-check spare-check-fails SPARE_CHECK_DEF=$(SPARES_FLOW)/5_detail_place.def \
	    SPARE_CHECK_REFERENCE= SPARE_CHECK_PLAIN_DEF=$(FAST_FLOW)/5_detail_place.def SPARE_CHECK_PLAIN_CHAINS=$(FAST_FLOW)/scan_chains.txt

# Release 1.4: the patches applied again to a scratch copy of release 1.1's patched sources, and
# the metal-only stage's query on release 1.0's placed layout, where pstrb[2] is unread.

ci-metal-patch:
	rm -rf $(CI_DIR)/metal-patch
	mkdir -p $(CI_DIR)/metal-patch
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(CI_DIR)/metal-patch/
	for file in $(METAL_PATCHES); do patch -d $(CI_DIR)/metal-patch -p1 --no-backup-if-mismatch --fuzz=0 < $$file || exit 1; done
	diff -r $(CI_DIR)/metal-patch/rtl $(METAL_SRC)/rtl
	diff -r $(CI_DIR)/metal-patch/tb $(METAL_SRC)/tb


ci-metal-query-fails:
	$(MAKE) --no-print-directory metal-query-fails METAL_QUERY_BAD_DB=$(FLOW)/5_detail_place.odb

# Release 1.5: its RTL checks, its patches applied again to a scratch copy of release 1.4's
# patched sources, the bench's bad input (release 1.4's RTL), the reset reach check and its bad
# input (release 1.4's RTL), and its synthesis through placement with equivalence, early
# sign-off and floorplan check, on the grade's cores after the grade's chain
ci-function-resets:
	signoff run signoff/$(DESIGN)_resets.toml --only lock,design,bench,mutants,coverage --out $(CI_DIR)/signoff-function-resets

ci-resets-patch:
	rm -rf $(CI_DIR)/resets-patch
	mkdir -p $(CI_DIR)/resets-patch
	cp -r $(METAL_SRC)/rtl $(METAL_SRC)/tb $(CI_DIR)/resets-patch/
	for file in $(RESETS_PATCHES); do patch -d $(CI_DIR)/resets-patch -p1 --no-backup-if-mismatch --fuzz=0 < $$file || exit 1; done
	diff -r $(CI_DIR)/resets-patch/rtl $(RESETS_SRC)/rtl
	diff -r $(CI_DIR)/resets-patch/tb $(RESETS_SRC)/tb

ci-resets-bench-fails:
	$(MAKE) --no-print-directory resets-bench-fails RESETS_BENCH_CPUS=12-14

ci-reset-reach:
	$(MAKE) --no-print-directory reset-reach reset-reach-fails

ci-resets-flow:
	$(MAKE) --no-print-directory resets-detail_place $(FAST_CI_CPUS)

ci-resets-equivalence:
	$(MAKE) --no-print-directory equivalence EQ_DESIGN=$(RESETS_DESIGN) EQ_NETLIST=$(RESETS_FLOW)/scan_stitched.v \
	    EQ_HINTS=$(RESETS_FLOW)/1_synth_stages EQ_FOLDER=equivalence_resets EQ_CPUS=8-11

ci-resets-early:
	signoff run signoff/$(DESIGN)_resets.toml --early $(RESETS_FLOW)/5_detail_place.def --out $(CI_DIR)/signoff-early-resets

ci-resets-floorplan:
	$(MAKE) --no-print-directory floorplan-check FLOORPLAN_CHECK_DEF=$(RESETS_FLOW)/5_detail_place.def \
	    FLOORPLAN_CHECK_CHAINS=$(RESETS_FLOW)/scan_chains.txt FLOORPLAN_CHECK_OUTLINE=tests/cases/floorplan_outline_frozen.def
