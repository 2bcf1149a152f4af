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

# Solve length of the workload run at each tap count, on the RTL and testbench as they stand or
# on another copy of both (SOLVE_SRC=build/eco/hangover/src after make eco-source). The count
# is set by a configuration around the unchanged testbench, which also reports the sweeps that
# each solve ran. Verilator cannot set a parameter below the top, so these runs use the
# simulator whose rule is in tools/.

SOLVE_DIR     ?= build/solve_taps
SOLVE_SRC     ?= .
SOLVE_NAME    ?= $(if $(filter .,$(SOLVE_SRC)),rtl,$(notdir $(abspath $(SOLVE_SRC)/..)))
SOLVE_TAPS    ?= 12 16 20
SOLVE_CPUS    ?= 9,14
SOLVE_THREADS ?= 2

SOLVE_FILES   := $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))' 2>/dev/null)
SOLVE_SOURCES  = $(addprefix $(SOLVE_SRC)/,$(SIM_MODELS) $(SOLVE_FILES))

define SOLVE_CONFIG
config solve_taps;
  design apolda_sic_tb solve_taps_probe;
  instance apolda_sic_tb.dut use #(.TAPS(`SOLVE_TAPS));
endconfig

module solve_taps_probe;
  always @(posedge apolda_sic_tb.dut.u_reacq_solver.solve_finish)
    $$display("SWEEPS %0d", apolda_sic_tb.dut.u_reacq_solver.sweeps);
endmodule
endef

.PHONY: solve-taps solve-taps-fails

$(SOLVE_DIR):
	mkdir -p $@

$(SOLVE_DIR)/solve_taps.sv: mk/sim.mk | $(SOLVE_DIR)
	$(file >$@,$(SOLVE_CONFIG))

# A run passes with BENCH PASS, every FIGURE line, the tap count asked for and a solve. The
# schedule of the interface specification is printed beside the measured length.
solve-taps: $(SOLVE_DIR)/solve_taps.sv
	@test -n "$(SOLVE_FILES)" || { echo "solve-taps: design.json lists no sources"; exit 1; }
	@missing=$$(for file in $(SOLVE_SOURCES); do [ -f $$file ] || echo $$file; done); \
	[ -z "$$missing" ] || { echo "solve-taps: $$(echo $$missing | wc -w) sources missing, first $$(echo $$missing | cut -d' ' -f1)"; exit 1; }
	@mkdir -p $(SOLVE_DIR)/$(SOLVE_NAME)
	@echo "sources $(SOLVE_SRC), test=workload, logs in $(SOLVE_DIR)/$(SOLVE_NAME)"
	@failed=0; \
	for taps in $(SOLVE_TAPS); do \
	    log=$(SOLVE_DIR)/$(SOLVE_NAME)/taps_$$taps.log; \
	    start=$$(date +%s.%N); \
	    taskset -c $(SOLVE_CPUS) $(call rtl_sim,solve_taps,-D SOLVE_TAPS=$$taps $(SOLVE_SOURCES) $(SOLVE_DIR)/solve_taps.sv,+test=workload +period_ns=$(SIM_PERIOD),$(SOLVE_THREADS),$$log); \
	    status=$$?; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    problems=""; \
	    [ $$status -eq 0 ] || problems="$$problems; exit $$status"; \
	    grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL' $$log || problems="$$problems; no BENCH PASS"; \
	    for name in solve_cycles latency_cycles cycles_per_sample taps; do \
	        grep -q "^FIGURE $$name " $$log || problems="$$problems; no FIGURE $$name"; \
	    done; \
	    measured=$$(grep -h '^FIGURE solve_cycles ' $$log | tail -1 | cut -d' ' -f3); \
	    reported=$$(grep -h '^FIGURE taps ' $$log | tail -1 | cut -d' ' -f3); \
	    sweeps=$$(grep -h '^SWEEPS ' $$log | tail -1 | cut -d' ' -f2); \
	    [ -z "$$reported" ] || [ "$$reported" = $$taps ] || problems="$$problems; the block reports $$reported taps"; \
	    [ -n "$$sweeps" ] || problems="$$problems; no solve finished"; \
	    schedule=$$(( taps * (taps + 3) * (512 - taps) / 4 + 20 * taps + 28 + $${sweeps:-0} * taps * taps )); \
	    if [ -z "$$problems" ]; then \
	        printf 'TAPS %-3s PASS %5.2f s  SWEEPS %-2s  solve_cycles %-6s schedule %-6s %s\n' $$taps $$seconds \
	            $$sweeps $$measured $$schedule \
	            "$$(grep -h '^FIGURE' $$log | grep -v 'solve_cycles\|taps' | cut -d' ' -f2- | paste -sd' ')"; \
	    else \
	        failed=$$((failed + 1)); \
	        printf 'TAPS %-3s FAIL %5.2f s  %s\n' $$taps $$seconds "$${problems#; }"; \
	        grep -h 'BENCH FAIL\|error' $$log | head -3 | sed 's/^/    /'; \
	    fi; \
	done; \
	[ $$failed -eq 0 ] || { echo "solve-taps: $$failed run(s) failed"; exit 1; }

# Bad inputs: a source folder that does not exist, and a testbench copy that prints no
# FIGURE solve_cycles. Each must fail with its own message.
solve-taps-fails:
	@out=$$($(MAKE) --no-print-directory solve-taps SOLVE_SRC=$(SOLVE_DIR)/no_such_folder SOLVE_NAME=no_such_folder 2>&1); \
	status=$$?; echo "$$out"; \
	test $$status -ne 0 && echo "$$out" | grep -q '^solve-taps: .* sources missing, first $(SOLVE_DIR)/no_such_folder/'
	rm -rf $(SOLVE_DIR)/no_figure/src
	mkdir -p $(SOLVE_DIR)/no_figure/src
	cp -r rtl tb $(SOLVE_DIR)/no_figure/src/
	grep -q '"FIGURE solve_cycles' $(SOLVE_DIR)/no_figure/src/tb/apolda_sic_tb.sv
	sed -i '/"FIGURE solve_cycles/d' $(SOLVE_DIR)/no_figure/src/tb/apolda_sic_tb.sv
	@out=$$($(MAKE) --no-print-directory solve-taps SOLVE_SRC=$(SOLVE_DIR)/no_figure/src SOLVE_TAPS=16 2>&1); \
	status=$$?; echo "$$out"; \
	test $$status -ne 0 && echo "$$out" | grep -q '^TAPS 16  FAIL .* no FIGURE solve_cycles'
	@echo "solve-taps failed on both bad inputs, as it should"
