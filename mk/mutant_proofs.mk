# Mutants that the testbench cannot see: an equivalence proof, and SRAM enable checks bound beside the testbench

MUTANT_PROOF_DIR  ?= build/mutant_proofs
MUTANT_PROOF_CPUS ?= 8-11
MUTANT_PROOF      ?= tests/cases/mutant_104_tap_index_guard.patch
MUTANT_PROOF_BAD  := tests/cases/mutant_file_load_guard.patch

.PHONY: mutant-proof mutant-proof-fails ram-enables ram-enables-fails

mutant-proof:
	taskset -c $(MUTANT_PROOF_CPUS) checks/mutant_proofs/prove.sh $(MUTANT_PROOF) \
		$(MUTANT_PROOF_DIR)/$(basename $(notdir $(MUTANT_PROOF)))

# The tap copy into u_file taken in every cycle changes the reseeded taps.
mutant-proof-fails:
	out=$$($(MAKE) --no-print-directory mutant-proof MUTANT_PROOF=$(MUTANT_PROOF_BAD)); status=$$?; echo "$$out"; \
		test $$status -ne 0 && echo "$$out" | grep -q '^PROOF FAIL: .* has a counterexample, the copies differ in cycle'
	@echo "the proof failed on the observable mutation, as it should"

# testbench runs with the enable checks bound into the solver and the snapshot unit
RAM_ENABLE_DIR   ?= build/ram_enables
RAM_ENABLE_RUN   ?= rtl
RAM_ENABLE_RTL   ?= .
RAM_ENABLE_TESTS ?= workload clip_solve solve_fullscale drops_and_pending resets core_reset
RAM_ENABLE_BIN    = $(RAM_ENABLE_DIR)/$(RAM_ENABLE_RUN)/obj/V$(SIM_TOP)

ram-enables:
	@mkdir -p $(RAM_ENABLE_DIR)/$(RAM_ENABLE_RUN)
	taskset -c $(MUTANT_PROOF_CPUS) verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    -j 4 --top-module $(SIM_TOP) -Mdir $(RAM_ENABLE_DIR)/$(RAM_ENABLE_RUN)/obj $(SIM_INC) \
	    $(SIM_MODELS) $(addprefix $(RAM_ENABLE_RTL)/,$(SIM_RTL)) $(SIM_BENCH) checks/mutant_proofs/ram_enables.sv \
	    > $(RAM_ENABLE_DIR)/$(RAM_ENABLE_RUN)/build.log 2>&1 \
	    || { tail -30 $(RAM_ENABLE_DIR)/$(RAM_ENABLE_RUN)/build.log; exit 1; }
	@failed=0; \
	for test in $(RAM_ENABLE_TESTS); do \
	    log=$(RAM_ENABLE_DIR)/$(RAM_ENABLE_RUN)/$$test.log; \
	    taskset -c $(MUTANT_PROOF_CPUS) $(RAM_ENABLE_BIN) +test=$$test +period_ns=$(SIM_PERIOD) > $$log 2>&1 < /dev/null; \
	    if [ $$? -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q '%Error\|BENCH FAIL' $$log; then \
	        echo "$$test: PASS, $$(grep '^RAM ENABLES' $$log | cut -d' ' -f3- | paste -sd';' | sed 's/;/; /g')"; \
	    else \
	        failed=$$((failed + 1)); echo "$$test: FAIL"; grep -h '%Error\|BENCH FAIL' $$log | head -3 | sed 's/^/    /'; \
	    fi; \
	done; \
	[ $$failed -eq 0 ] || { echo "ram-enables: $$failed run(s) failed"; exit 1; }

# mutant 20 in a copy of the RTL: the matrix macro enabled at every edge
ram-enables-fails:
	rm -rf $(RAM_ENABLE_DIR)/matrix_ce/copy
	mkdir -p $(RAM_ENABLE_DIR)/matrix_ce/copy
	cp -r rtl $(RAM_ENABLE_DIR)/matrix_ce/copy/
	patch -s -p1 -d $(RAM_ENABLE_DIR)/matrix_ce/copy < tests/cases/mutant_20_matrix_ce.patch
	out=$$($(MAKE) --no-print-directory ram-enables RAM_ENABLE_RUN=matrix_ce RAM_ENABLE_RTL=$(RAM_ENABLE_DIR)/matrix_ce/copy \
		RAM_ENABLE_TESTS=workload); status=$$?; echo "$$out"; \
		test $$status -ne 0 && echo "$$out" | grep -q 'matrix RAM enabled while the solver is idle'
	@echo "the SRAM enable check failed with the matrix enable stuck at 1, as it should"
