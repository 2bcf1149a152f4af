# Testbench build and runs in Verilator, as sign-off runs them

SIM_DIR     ?= build/tb
SIM_JOBS    ?= 4
SIM_DESIGN  ?= design.json

sim_design   = $(shell python3 -c 'import json; d = json.load(open("$(SIM_DESIGN)")); $(1)' 2>/dev/null)

SIM_TOP     := $(call sim_design,print(d["bench"]["top"]))
SIM_RTL     := $(call sim_design,print(" ".join(d["files"])))
SIM_BENCH   := $(call sim_design,print(" ".join(d["bench"]["files"])))
SIM_INC     := $(call sim_design,print(" ".join("-I" + i for i in d["inc"] + d["bench"]["inc"])))
SIM_PERIOD  := $(call sim_design,print(d["clocks"][0]["period_ns"]))

# The kit's clock gate and the SRAM macros have no RTL of their own
SIM_MODELS  := $(wildcard tb/models/*.sv)

SIM_BINARY  := $(SIM_DIR)/obj/V$(SIM_TOP)

.PHONY: sim sim-build

sim-build: $(SIM_BINARY)

$(SIM_BINARY): $(SIM_DESIGN) $(SIM_RTL) $(SIM_BENCH) $(SIM_MODELS)
	@test -n "$(SIM_TOP)" || { echo "sim: no bench entry in $(SIM_DESIGN)"; exit 1; }
	@mkdir -p $(SIM_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    -j $(SIM_JOBS) --top-module $(SIM_TOP) -Mdir $(SIM_DIR)/obj $(SIM_INC) \
	    $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH) > $(SIM_DIR)/build.log 2>&1 \
	    || { tail -30 $(SIM_DIR)/build.log; exit 1; }

# One log per run, named after its plusargs. A run passes when its last line,
# apart from the simulator's own closing report, is BENCH PASS.
sim: $(SIM_BINARY)
	@mkdir -p $(SIM_DIR)/runs
	@python3 -c 'import json; print("\n".join(json.load(open("$(SIM_DESIGN)"))["bench"]["plusargs"]))' \
	    > $(SIM_DIR)/runs/plusargs.txt
	@test -s $(SIM_DIR)/runs/plusargs.txt || { echo "sim: no runs listed in $(SIM_DESIGN)"; exit 1; }
	@failed=0; total_start=$$(date +%s.%N); \
	while read -r args; do \
	    name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	    log=$(SIM_DIR)/runs/$$name.log; \
	    start=$$(date +%s.%N); \
	    ./$(SIM_BINARY) $$args +period_ns=$(SIM_PERIOD) > $$log 2>&1 < /dev/null; \
	    status=$$?; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    last=$$(grep -v '^- ' $$log | grep -v '^\s*$$' | tail -1); \
	    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
	        result=PASS; \
	    else \
	        result=FAIL; failed=$$((failed + 1)); \
	    fi; \
	    printf '%-28s %s %6.2f s  %s\n' "$$name" $$result $$seconds \
	        "$$(grep -h '^FIGURE' $$log | cut -d' ' -f2- | paste -sd' ')"; \
	    [ $$result = PASS ] || grep -h 'BENCH FAIL\|%Error' $$log | head -3 | sed 's/^/    /'; \
	done < $(SIM_DIR)/runs/plusargs.txt; \
	echo "all runs: $$(echo "$$(date +%s.%N) - $$total_start" | bc | cut -c1-6) s"; \
	[ $$failed -eq 0 ] || { echo "sim: $$failed run(s) failed"; exit 1; }
