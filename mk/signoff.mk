# Sign-off from a clean checkout: every stage of release 1.0 to GDS and its views, the
# functional ECO of release 1.1 on that layout and its views, the 1.2 GHz speed grade from its
# own synthesis to its views, release 1.3 (the grade's netlist with spare cells) to its views,
# release 1.4 (the metal-only change on release 1.3's database), release 1.5 (release 1.4's RTL
# with the reset repairs, laid out again), then for each design the sign-off command and the
# project's own checks of what the command does not measure.

# The sign-off command's core count is pinned, so that its sampled figures repeat.
SIGNOFF_JOBS ?= 12

# Checks of released RTL and benches that left CI (mk/ci.mk), run on the three cores that the
# sign-off command leaves free, beside the first sign-off run
SIGNOFF_SIDE_CPUS ?= 12-14
.PHONY: signoff signoff-side-checks
signoff-side-checks:
	status=0; \
	$(MAKE) --no-print-directory mutant-proof mutant-proof-fails MUTANT_PROOF_CPUS=$(SIGNOFF_SIDE_CPUS) || status=1; \
	$(MAKE) --no-print-directory ram-enables ram-enables-fails MUTANT_PROOF_CPUS=$(SIGNOFF_SIDE_CPUS) || status=1; \
	$(MAKE) --no-print-directory phase-sweep-fails PHASE_CPUS=$(SIGNOFF_SIDE_CPUS) || status=1; \
	$(MAKE) --no-print-directory metal-bench-fails METAL_BENCH_CPUS=$(SIGNOFF_SIDE_CPUS) || status=1; \
	taskset -c $(SIGNOFF_SIDE_CPUS) signoff run signoff/$(DESIGN)_metal.toml --only lock,design,bench,mutants,coverage \
	    --out build/signoff-side/function-metal || status=1; \
	exit $$status

# The views come first, since the command compares the committed LEF and Liberty with them.
# Release 1.4's reference netlist (metal-synth) is the equivalence check's files.synth, which
# its layout does not build.
# The six sign-off runs go one after the other. The newest release's run is its release run,
# with the release bars.
signoff: final views eco-views fast-final spares-final metal-final metal-synth resets-final
	status=0; \
	mkdir -p build/signoff-side; \
	$(MAKE) --no-print-directory signoff-side-checks > build/signoff-side/checks.log 2>&1 & side=$$!; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory checks floorplan-check lef-check || status=1; \
	signoff run signoff/$(DESIGN)_$(ECO_NAME).toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	$(MAKE) --no-print-directory -k fast-views || status=1; \
	signoff run signoff/$(DESIGN)_fast.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory fast-checks || status=1; \
	$(MAKE) --no-print-directory -k spares-views || status=1; \
	signoff run signoff/$(DESIGN)_spares.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory spares-checks || status=1; \
	$(MAKE) --no-print-directory -k metal-views || status=1; \
	signoff run signoff/$(DESIGN)_metal.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory metal-checks || status=1; \
	$(MAKE) --no-print-directory -k resets-views || status=1; \
	signoff run signoff/$(DESIGN)_resets.toml --release -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory resets-checks || status=1; \
	if wait $$side; then echo "checks of released RTL and benches: PASS (build/signoff-side/checks.log)"; \
	else status=1; tail -n 25 build/signoff-side/checks.log; echo "checks of released RTL and benches: FAIL (build/signoff-side/checks.log)"; fi; \
	exit $$status
