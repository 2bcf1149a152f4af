# Clock-phase sweep of the testbench (design review G5): every run of a configuration's bench,
# built once, at each core_clk period of PHASE_PERIODS. pclk and scan_clk keep their periods, so
# each core period puts the APB accesses at other phases of core_clk, where a stimulus that is
# not tied to a clock edge can race it. Runs side by side, PHASE_JOBS at a time, on PHASE_CPUS.
# A run passes as under make sim: exit 0, last line BENCH PASS, no BENCH FAIL or %Error.
#   make phase-sweep PHASE_NAME=release_1_0
#   make phase-sweep PHASE_NAME=release_1_1 SIM_DESIGN=eco/hangover/design.json   (after eco-source)

PHASE_ROOT    ?= build/phase
PHASE_NAME    ?= release_1_0
PHASE_DIR      = $(PHASE_ROOT)/$(PHASE_NAME)
PHASE_PERIODS ?= $(shell seq 0.800 0.008 0.960)
PHASE_JOBS    ?= 6
PHASE_CPUS    ?= 0-5
# runs as words, each with @ for the spaces between its plusargs
PHASE_RUNS    ?= $(call sim_design,print(" ".join(a.replace(" ", "@") for a in d["bench"]["plusargs"])))
PHASE_CPU1     = $(firstword $(subst -, ,$(subst $(PHASE_COMMA), ,$(PHASE_CPUS))))
PHASE_COMMA   := ,

.PHONY: phase-sweep phase-sweep-fails
phase-sweep:
	@test -n "$(strip $(PHASE_PERIODS))" || { echo "phase-sweep: no periods"; exit 1; }
	$(MAKE) --no-print-directory sim-build SIM_DESIGN=$(SIM_DESIGN) SIM_BENCH="$(SIM_BENCH)" SIM_DIR=$(PHASE_DIR)
	@rm -rf $(PHASE_DIR)/runs && mkdir -p $(PHASE_DIR)/runs
	@printf '%s\n' $(PHASE_RUNS) > $(PHASE_DIR)/runs.txt
	@test -s $(PHASE_DIR)/runs.txt || { echo "phase-sweep: no runs listed in $(SIM_DESIGN)"; exit 1; }
	@for period in $(PHASE_PERIODS); do while read -r run; do echo "$$period $$run"; done < $(PHASE_DIR)/runs.txt; done \
	    > $(PHASE_DIR)/jobs.txt
	@start=$$(date +%s); \
	taskset -c $(PHASE_CPUS) xargs -P $(PHASE_JOBS) -L 1 sh -c ' \
	    period=$$0; args=$$(echo "$$1" | tr @ " "); name=$$(echo "$$1" | sed "s/^+//; s/@+/,/g"); \
	    log=$(PHASE_DIR)/runs/$${name}_$$period.log; \
	    ./$(PHASE_DIR)/obj/V$(SIM_TOP) $$args +period_ns=$$period > $$log 2>&1 < /dev/null; status=$$?; \
	    last=$$(grep -v "^- " $$log | grep -v "^\s*$$" | tail -1); \
	    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" $$log; \
	    then echo "$$period $$name PASS"; \
	    else echo "$$period $$name FAIL $$(grep -h "BENCH FAIL\|%Error" $$log | head -1)"; fi' \
	    < $(PHASE_DIR)/jobs.txt | sort > $(PHASE_DIR)/results.txt; \
	jobs=$$(wc -l < $(PHASE_DIR)/jobs.txt); results=$$(wc -l < $(PHASE_DIR)/results.txt); \
	passed=$$(awk '$$3 == "PASS"' $(PHASE_DIR)/results.txt | wc -l); \
	failed=$$(awk '$$3 != "PASS"' $(PHASE_DIR)/results.txt | wc -l); \
	awk '$$3 != "PASS"' $(PHASE_DIR)/results.txt | head -20; \
	echo "$(PHASE_NAME): $$(wc -l < $(PHASE_DIR)/runs.txt) runs at $(words $(PHASE_PERIODS)) periods from $(firstword $(PHASE_PERIODS)) to $(lastword $(PHASE_PERIODS)) ns: $$results of $$jobs runs reported, $$passed passed, $$failed failed ($$(( $$(date +%s) - start )) s, table $(PHASE_DIR)/results.txt)"; \
	[ $$results -eq $$jobs ] && [ $$failed -eq 0 ]

# Bad input: release 1.1's bench without the G5 line, at the grade's 833 ps, must fail its frames
# run as the frozen bench did (DROPS 0x38 for 0x39).
PHASE_BAD_TB := $(PHASE_ROOT)/bench_without_g5/apolda_sic_tb.sv
phase-sweep-fails: eco-source
	@mkdir -p $(dir $(PHASE_BAD_TB))
	grep -v '^    if (core_clk === 1.b1) @(negedge core_clk);$$' $(ECO_SRC)/tb/apolda_sic_tb.sv > $(PHASE_BAD_TB).new
	@test $$(( $$(wc -l < $(ECO_SRC)/tb/apolda_sic_tb.sv) - $$(wc -l < $(PHASE_BAD_TB).new) )) -eq 1 \
	    || { echo "phase-sweep-fails: the G5 line was not found once in the bench"; exit 1; }
	@mv $(PHASE_BAD_TB).new $(PHASE_BAD_TB)
	! $(MAKE) --no-print-directory phase-sweep PHASE_NAME=bench_without_g5 SIM_DESIGN=$(ECO_DESIGN) \
	    SIM_BENCH=$(PHASE_BAD_TB) PHASE_PERIODS=0.833 PHASE_RUNS=+test=frames@+then=hangover_field \
	    PHASE_JOBS=1 PHASE_CPUS=$(PHASE_CPU1)
	grep -q '^0.833 test=frames,then=hangover_field FAIL BENCH FAIL \[frames\] .*got 38000000, expected 39000000' \
	    $(PHASE_ROOT)/bench_without_g5/results.txt
	@echo "phase-sweep-fails: the bench without the G5 line failed its frames run at 833 ps, as the frozen bench did"
