# Release 1.5 testbench on its own RTL, and on release 1.4's RTL as the bad input

RESETS_BENCH      := build/resets_tb
RESETS_BENCH_OLD  := build/resets_tb_old
RESETS_BENCH_CPUS ?= 0-3

# runs added with release 1.5, each with the message it must fail with on release 1.4's RTL
RESETS_BENCH_OLD_RUNS := apb_reset_access core_reset_write_edge apb_reset_transfer_edge
RESETS_BENCH_FAIL_apb_reset_access := write to STEP cut by presetn in its access cycle: pready 1, pslverr 0 at pclk edge 1 after presetn fell
RESETS_BENCH_FAIL_core_reset_write_edge := write of 9 to STEP with core_rst_n falling 0.5 ns before its setup edge: pslverr 1, expected 0
RESETS_BENCH_FAIL_apb_reset_transfer_edge := SOLVE in a transfer at the first core_clk edge after presetn fell was lost

.PHONY: resets-bench resets-bench-fails

resets-bench: resets-source
	taskset -c $(RESETS_BENCH_CPUS) $(MAKE) --no-print-directory sim SIM_DESIGN=$(RESETS_DESIGN) SIM_DIR=$(RESETS_BENCH) SIM_JOBS=4

# The bench of release 1.5 with release 1.4's RTL. Each new run must fail, and with its own
# message. The design file is rewritten only when it changes, so that the bench is not built
# again for nothing.
resets-bench-fails: resets-source metal-source
	@mkdir -p $(RESETS_BENCH_OLD)
	python3 -c 'import json, os, sys; \
	    d = json.load(open("$(RESETS_DESIGN)")); \
	    d["files"] = [f.replace("$(RESETS_SRC)/rtl/", "$(METAL_SRC)/rtl/") for f in d["files"]]; \
	    missing = [f for f in d["files"] + d["bench"]["files"] if not os.path.isfile(f)]; \
	    sys.exit("resets-bench-fails: missing " + " ".join(missing)) if missing else None; \
	    d["bench"]["plusargs"] = ["+test=" + run for run in sys.argv[1:]]; \
	    print(json.dumps(d, indent=2))' $(RESETS_BENCH_OLD_RUNS) > $(RESETS_BENCH_OLD)/design.json.new
	cmp -s $(RESETS_BENCH_OLD)/design.json.new $(RESETS_BENCH_OLD)/design.json \
	    && rm $(RESETS_BENCH_OLD)/design.json.new || mv $(RESETS_BENCH_OLD)/design.json.new $(RESETS_BENCH_OLD)/design.json
	rm -rf $(RESETS_BENCH_OLD)/runs
	@out=$$(taskset -c $(RESETS_BENCH_CPUS) $(MAKE) --no-print-directory sim SIM_DESIGN=$(RESETS_BENCH_OLD)/design.json \
	    SIM_DIR=$(RESETS_BENCH_OLD) SIM_JOBS=4 2>&1); \
	status=$$?; echo "$$out"; \
	[ $$status -ne 0 ] || { echo "resets-bench-fails: the bench passed on release 1.4's RTL"; exit 1; }; \
	$(foreach run,$(RESETS_BENCH_OLD_RUNS), \
	    log=$(RESETS_BENCH_OLD)/runs/test=$(run).log; \
	    [ -f $$log ] || { echo "resets-bench-fails: $(run) did not run"; exit 1; }; \
	    grep '^BENCH FAIL \[$(run)\] ' $$log | grep -qF '$(RESETS_BENCH_FAIL_$(run))' || { \
	        echo "resets-bench-fails: $(run) did not fail with: $(RESETS_BENCH_FAIL_$(run))"; exit 1; }; \
	    grep -h '^BENCH FAIL' $$log;) \
	true
	@echo "the release 1.5 bench failed on release 1.4's RTL in each new run, with its own message, as it should"
