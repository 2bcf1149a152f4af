# Release 1.4 testbench on its own RTL, and on release 1.3's RTL as the bad input

METAL_BENCH      := build/metal_tb
METAL_BENCH_OLD  := build/metal_tb_old
METAL_BENCH_CPUS ?= 0-3

# runs that meet a GUARD write with bit 23 at 0 before anything else that release 1.3 does differently
METAL_BENCH_OLD_RUNS := hangover_write hangover_write_rule

.PHONY: metal-bench metal-bench-fails

metal-bench: metal-source
	taskset -c $(METAL_BENCH_CPUS) $(MAKE) --no-print-directory sim SIM_DESIGN=$(METAL_DESIGN) SIM_DIR=$(METAL_BENCH) SIM_JOBS=4

# The bench of release 1.4 with release 1.3's RTL, which is release 1.1's patched copy. Each run
# must fail, and with the bench's message for a write that took HANGOVER with bit 23 at 0. The
# design file is rewritten only when it changes, so that the bench is not built again for nothing.
metal-bench-fails: metal-source eco-source
	@mkdir -p $(METAL_BENCH_OLD)
	python3 -c 'import json, os, sys; \
	    d = json.load(open("$(METAL_DESIGN)")); \
	    d["files"] = [f.replace("$(METAL_SRC)/rtl/", "$(ECO_SRC)/rtl/") for f in d["files"]]; \
	    missing = [f for f in d["files"] + d["bench"]["files"] if not os.path.isfile(f)]; \
	    sys.exit("metal-bench-fails: missing " + " ".join(missing)) if missing else None; \
	    d["bench"]["plusargs"] = ["+test=" + run for run in sys.argv[1:]]; \
	    print(json.dumps(d, indent=2))' $(METAL_BENCH_OLD_RUNS) > $(METAL_BENCH_OLD)/design.json.new
	cmp -s $(METAL_BENCH_OLD)/design.json.new $(METAL_BENCH_OLD)/design.json \
	    && rm $(METAL_BENCH_OLD)/design.json.new || mv $(METAL_BENCH_OLD)/design.json.new $(METAL_BENCH_OLD)/design.json
	rm -rf $(METAL_BENCH_OLD)/runs
	@out=$$(taskset -c $(METAL_BENCH_CPUS) $(MAKE) --no-print-directory sim SIM_DESIGN=$(METAL_BENCH_OLD)/design.json \
	    SIM_DIR=$(METAL_BENCH_OLD) SIM_JOBS=4 2>&1); \
	status=$$?; echo "$$out"; \
	[ $$status -ne 0 ] || { echo "metal-bench-fails: the bench passed on release 1.3's RTL"; exit 1; }; \
	for run in $(METAL_BENCH_OLD_RUNS); do \
	    log=$(METAL_BENCH_OLD)/runs/test=$$run.log; \
	    [ -f $$log ] || { echo "metal-bench-fails: $$run did not run"; exit 1; }; \
	    grep -q "^BENCH FAIL \[$$run\] .*HANGOVER_WRITE at 0 took HANGOVER" $$log || { \
	        echo "metal-bench-fails: $$run did not fail on a write that took HANGOVER with bit 23 at 0"; exit 1; }; \
	    grep -h '^BENCH FAIL' $$log; \
	done
	@echo "the release 1.4 bench failed on release 1.3's RTL for the HANGOVER write, as it should"
