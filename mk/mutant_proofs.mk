# Mutants that the testbench cannot see: equivalence proofs, and SRAM and clock enable checks
# bound beside the testbench

MUTANT_PROOF_DIR  ?= build/mutant_proofs
MUTANT_PROOF_CPUS ?= 8-11
MUTANT_PROOFS     ?= mutant_104_tap_index_guard mutant_seed11_23_reseed_index_reset mutant_seed11_90_sweeps_idle \
                     mutant_seed23_92_form_second_reset mutant_seed23_109_divider_clamp mutant_seed37_0_scale_sum_bit
MUTANT_PROOF_BAD  := mutant_file_load_guard

.PHONY: mutant-proof mutant-proof-fails mutant-proof-lms mutant-proof-lms-fails ram-enables ram-enables-fails

# Each proof is one yosys and then one ABC process, so they run four at a time.
mutant-proof:
	$(MAKE) --no-print-directory -j 4 $(addprefix mutant-proof-,$(MUTANT_PROOFS)) $(addprefix mutant-proof-lms-,$(MUTANT_PROOFS_LMS))

mutant-proof-%:
	taskset -c $(MUTANT_PROOF_CPUS) checks/mutant_proofs/prove.sh tests/cases/$*.patch $(MUTANT_PROOF_DIR)/$*

# The tap copy into u_file taken in every cycle changes the reseeded taps.
mutant-proof-fails:
	out=$$($(MAKE) --no-print-directory mutant-proof-$(MUTANT_PROOF_BAD)); status=$$?; echo "$$out"; \
		test $$status -ne 0 && echo "$$out" | grep -q '^PROOF FAIL: .* has a counterexample, the copies differ in cycle'
	@echo "the proof failed on the observable mutation, as it should"
	$(MAKE) --no-print-directory mutant-proof-lms-fails

# LMS mutations that PDR leaves undecided on the whole block, proved on lms_update alone under
# the input rule that the rest of the block is proved to keep
MUTANT_PROOFS_LMS ?= mutant_seed23_93_lms_mask mutant_seed37_99_lms_round

mutant-proof-lms:
	$(MAKE) --no-print-directory -j 2 $(addprefix mutant-proof-lms-,$(MUTANT_PROOFS_LMS))

mutant-proof-lms-%:
	taskset -c $(MUTANT_PROOF_CPUS) checks/mutant_proofs/prove_lms.sh tests/cases/$*.patch $(MUTANT_PROOF_DIR)/lms_$*

# A rounding constant of twice its value changes the deltas, and an LMS clock held for 4
# cycles after a beat breaks the input rule.
mutant-proof-lms-fails:
	out=$$($(MAKE) --no-print-directory mutant-proof-lms-mutant_lms_round_doubled); status=$$?; echo "$$out"; \
		test $$status -ne 0 && echo "$$out" | grep -q '^PROOF FAIL: .* has a counterexample, the copies differ in cycle'
	out=$$($(MAKE) --no-print-directory mutant-proof-lms-mutant_lms_busy_short); status=$$?; echo "$$out"; \
		test $$status -ne 0 && echo "$$out" | grep -q '^PROOF FAIL: .* the gate copy feeds lms_update outside its input rule in cycle'
	@echo "the LMS unit proof failed on the changed deltas and on the broken input rule, as it should"

# testbench runs with the enable checks bound into the block
RAM_ENABLE_DIR   ?= build/ram_enables
RAM_ENABLE_RUN   ?= rtl
RAM_ENABLE_RTL   ?= .
RAM_ENABLE_TESTS ?= workload clip_solve solve_fullscale drops_and_pending resets core_reset
RAM_ENABLE_ARGS  ?=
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
	    taskset -c $(MUTANT_PROOF_CPUS) $(RAM_ENABLE_BIN) +test=$$test +period_ns=$(SIM_PERIOD) +verilator+error+limit+100 $(RAM_ENABLE_ARGS) \
	        > $$log 2>&1 < /dev/null; \
	    if [ $$? -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q '%Error\|BENCH FAIL' $$log; then \
	        echo "$$test: PASS, $$(grep '^RAM ENABLES' $$log | cut -d' ' -f3- | paste -sd';' | sed 's/;/; /g')"; \
	    else \
	        failed=$$((failed + 1)); echo "$$test: FAIL"; grep -h '%Error\|BENCH FAIL' $$log | head -8 | sed 's/^/    /'; \
	    fi; \
	done; \
	[ $$failed -eq 0 ] || { echo "ram-enables: $$failed run(s) failed"; exit 1; }

# Bad inputs. Mutations of different regions share a copy of the RTL, and every rule names its
# region and reports its first miss without stopping the run, so one run shows each check
# failing on its own mutation: $(call enables_bad,COPY,PATCHES,TEST,MISSES separated by ;).
# The RTL's own assertions are off here, because some of them also fire on these mutations,
# at every cycle, and would use up the error limit first.
define enables_bad
	rm -rf $(RAM_ENABLE_DIR)/$(1)/copy
	mkdir -p $(RAM_ENABLE_DIR)/$(1)/copy
	cp -r rtl $(RAM_ENABLE_DIR)/$(1)/copy/
	for patch in $(2); do patch -s -p1 -d $(RAM_ENABLE_DIR)/$(1)/copy < tests/cases/$$patch.patch || exit 1; done
	! $(MAKE) --no-print-directory ram-enables RAM_ENABLE_RUN=$(1) RAM_ENABLE_RTL=$(RAM_ENABLE_DIR)/$(1)/copy \
		RAM_ENABLE_TESTS=$(3) RAM_ENABLE_ARGS=+verilator+noassert
	misses='$(4)'; IFS=';'; for miss in $$misses; do \
	    grep -q "$$miss" $(RAM_ENABLE_DIR)/$(1)/$(3).log || { echo "no miss reported: $$miss"; exit 1; }; \
	    echo "reported: $$miss"; \
	done
endef

ram-enables-fails:
	$(call enables_bad,bad_regions_1,mutant_20_matrix_ce mutant_seed11_9_set_b_enable mutant_seed23_97_solver_clock_on \
		mutant_seed37_106_lms_busy,workload,matrix RAM enabled while the solver is idle;set B clock ran with no write;solver clock ran with no solve;LMS clock still running)
	$(call enables_bad,bad_regions_2,mutant_seed11_111_set_b_access mutant_seed23_94_solver_enable \
		mutant_seed23_17_lms_gate_clock,drops_and_pending,set B: snapshot RAM enabled with no write and no solver read;solver clock ran with no solve;LMS clock rose apart from the core clock)
	@echo "every enable check failed on its mutation, as it should"
