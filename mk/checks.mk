# Project checks of the targets that sign-off does not measure. Each one has a -fails target
# that feeds it a bad input and passes only when the check catches it.


CHECKS_DIR    ?= build/checks
CHECK_FLOW    ?= build/flow
CHECK_THREADS ?= 4
CHECK_CPUS    ?= 0-3

# cell and memory models for the netlist runs
KIT_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS     := $(CHECKS_DIR)/cells/asap7_cells.v
SRAM_MODELS     := tb/models/fakeram7_256x32.sv tb/models/fakeram_256x64.sv

$(CELL_MODELS): checks/cell_models.py
	python3 checks/cell_models.py $(KIT_CELL_MODELS) --out $@

.PHONY: checks checks-fails scan-shift scan-shift-fails reset-state reset-state-fails vt-share vt-share-fails \
	clock-targets clock-targets-fails

checks: scan-shift reset-state clock-targets vt-share scan-capture
checks-fails: scan-shift-fails reset-state-fails clock-targets-fails vt-share-fails scan-capture-fails

# the latest layout that the flow has written
CHECK_LAYOUT ?= $(or $(wildcard $(CHECK_FLOW)/final.def),$(lastword $(sort $(wildcard $(CHECK_FLOW)/[2-9]_*.def))))

# scan shift through every chain, on the netlist of the latest layout with stitched chains
SCAN_DIR     := $(CHECKS_DIR)/scan
SCAN_RUN     ?= shift
SCAN_CHAINS  ?= $(CHECK_FLOW)/scan_chains.txt
SCAN_LAYOUT  ?= $(or $(wildcard $(CHECK_FLOW)/final.def),$(lastword $(sort $(wildcard $(CHECK_FLOW)/[4-9]_*.def))))
SCAN_LAYOUT_NETLIST = $(SCAN_DIR)/$(basename $(notdir $(SCAN_LAYOUT))).v
SCAN_NETLIST ?= $(if $(SCAN_LAYOUT),$(SCAN_LAYOUT_NETLIST),$(CHECK_FLOW)/scan_stitched.v)
SCAN_LOG      = $(SCAN_DIR)/$(SCAN_RUN)/shift.log

ifneq ($(SCAN_LAYOUT),)
$(SCAN_LAYOUT_NETLIST): $(SCAN_LAYOUT)
	mkdir -p $(@D)
	LAYOUT_DEF=$< NETLIST_OUT=$@ openroad -no_init -no_splash -exit checks/layout_netlist.tcl > $(@:.v=.log) 2>&1 \
		|| { tail -20 $(@:.v=.log); exit 1; }
endif

scan-shift: $(CELL_MODELS) $(SCAN_NETLIST)
	@echo "scan-shift: $(SCAN_NETLIST)$(if $(SCAN_LAYOUT), from $(SCAN_LAYOUT))"
	mkdir -p $(SCAN_DIR)/$(SCAN_RUN)
	python3 checks/scan_chains.py $(SCAN_CHAINS) --out $(SCAN_DIR)/$(SCAN_RUN)/chains.svh
	$(call netlist_sim,checks/scan_shift_tb.sv $(SCAN_NETLIST) $(CELL_MODELS) $(SRAM_MODELS),$(SCAN_DIR)/$(SCAN_RUN),scan_shift_tb,$(SCAN_LOG)) \
		|| { grep -v warning $(SCAN_LOG) | tail -20; exit 1; }
	grep '^chain\|^SCAN' $(SCAN_LOG)
	grep -q '^SCAN SHIFT PASS' $(SCAN_LOG)

# One flop of chain 3 drops out, so the chain is one shorter and its parity flips.
scan-shift-fails: $(CELL_MODELS) $(SCAN_NETLIST)
	mkdir -p $(SCAN_DIR)/broken
	python3 checks/break_netlist.py $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --skip-scan-flop 3 500 \
		--out $(SCAN_DIR)/broken/netlist.v
	! $(MAKE) --no-print-directory scan-shift SCAN_RUN=broken SCAN_LAYOUT= SCAN_NETLIST=$(SCAN_DIR)/broken/netlist.v
	grep -q '^chain 3: .*, [1-9][0-9]* mismatches' $(SCAN_DIR)/broken/shift.log
	! grep '^chain [0-24-7]: .*, [1-9][0-9]* mismatches' $(SCAN_DIR)/broken/shift.log
	@echo "the scan shift check failed on the broken chain, as it should"

# four-state run of the synthesized netlist through both resets
RESET_DIR     := $(CHECKS_DIR)/reset
RESET_RUN     ?= synth
RESET_NETLIST ?= $(CHECK_FLOW)/1_synth.v
RESET_LOG      = $(RESET_DIR)/$(RESET_RUN)/reset.log

reset-state: $(CELL_MODELS)
	mkdir -p $(RESET_DIR)/$(RESET_RUN)
	python3 checks/reset_flops.py $(RESET_NETLIST) --out $(RESET_DIR)/$(RESET_RUN)/flops.svh
	$(call netlist_sim,checks/reset_state_tb.sv $(RESET_NETLIST) $(CELL_MODELS) $(SRAM_MODELS),$(RESET_DIR)/$(RESET_RUN),reset_state_tb,$(RESET_LOG)) \
		|| { grep -v warning $(RESET_LOG) | tail -20; exit 1; }
	grep -v 'warning' $(RESET_LOG) | grep -A8 '^control outputs'
	grep -q '^RESET STATE PASS' $(RESET_LOG)

# The LMS gate loses the core reset from its enable, so its region sees no edge in reset.
reset-state-fails: $(CELL_MODELS)
	mkdir -p $(RESET_DIR)/no_enable_reset
	python3 checks/break_netlist.py $(RESET_NETLIST) --drop-enable-reset u_gate_lms \
		--out $(RESET_DIR)/no_enable_reset/netlist.v
	! $(MAKE) --no-print-directory reset-state RESET_RUN=no_enable_reset RESET_NETLIST=$(RESET_DIR)/no_enable_reset/netlist.v
	grep -q '^u_gate_lms .* 0 of [1-9]' $(RESET_DIR)/no_enable_reset/reset.log
	grep -q '^unknown after reset: .*(u_gate_lms)' $(RESET_DIR)/no_enable_reset/reset.log
	@echo "the reset state check failed without the reset in the LMS gate enable, as it should"

# SLVT share of the standard cells
VT_SHARE_DEF ?= $(CHECK_LAYOUT)
VT_MACROS    := fakeram7_256x32 fakeram_256x64

vt-share:
	@test -n "$(VT_SHARE_DEF)" || { echo "vt-share: no layout DEF under $(CHECK_FLOW)"; exit 1; }
	python3 checks/vt_share.py $(VT_SHARE_DEF) $(addprefix --macro ,$(VT_MACROS))

# three of ten cells are SLVT
vt-share-fails:
	out=$$(python3 checks/vt_share.py tests/cases/vt_share_slvt_heavy.def $(addprefix --macro ,$(VT_MACROS))); \
		status=$$?; echo "$$out"; \
		test $$status -eq 1 && echo "$$out" | grep -q 'vt_share: FAIL SLVT is 30.0% of 10 cells'
	@echo "the SLVT share check failed on the SLVT-heavy layout, as it should"

# clock targets of a layout with a built tree, at SS and FF
CLOCK_DIR     := $(CHECKS_DIR)/clock
CLOCK_RUN     ?= layout
CLOCK_DEF     ?= $(or $(wildcard $(CHECK_FLOW)/final.def),$(lastword $(sort $(wildcard $(CHECK_FLOW)/[6-9]_*.def))))
CLOCK_SPEF    ?=
CLOCK_PLAN    ?= $(CHECK_FLOW)/trunk_plan.csv
CLOCK_FF_LIBS ?= $(subst _SS_,_FF_,$(SS_LIBS))
CLOCK_LOG      = $(CLOCK_DIR)/$(CLOCK_RUN)/clock.log

clock-targets:
	@test -n "$(CLOCK_DEF)" || { echo "clock-targets: no layout with a clock tree under $(CHECK_FLOW)"; exit 1; }
	mkdir -p $(CLOCK_DIR)/$(CLOCK_RUN)
	@echo "clock-targets: $(CLOCK_DEF) against $(CLOCK_PLAN), log $(CLOCK_LOG)"
	@LAYOUT_DEF=$(CLOCK_DEF) SPEF=$(CLOCK_SPEF) TRUNK_PLAN=$(CLOCK_PLAN) FF_LIBS="$(CLOCK_FF_LIBS)" \
	RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules CHECK_DIR=$(CLOCK_DIR)/$(CLOCK_RUN) \
		taskset -c $(CHECK_CPUS) openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit checks/clock_targets.tcl \
		> $(CLOCK_LOG) 2>&1 || { sed -n '/^clock targets of/,$$p' $(CLOCK_LOG); grep '^Error' $(CLOCK_LOG); exit 1; }
	sed -n '/^clock targets of/,$$p' $(CLOCK_LOG)

# The plan puts u_gate_set_b at 900 ps, which no tree under the 350 ps insertion limit can meet.
clock-targets-fails:
	! $(MAKE) --no-print-directory clock-targets CLOCK_RUN=late_plan CLOCK_PLAN=tests/cases/clock_plan_late_gate.csv
	grep -q '^miss: u_gate_set_b.u_icg: latency .* off the planned 900.0' $(CLOCK_DIR)/late_plan/clock.log
	@echo "the clock target check failed on the late gate in the plan, as it should"

# Register file in scan capture. This is the extra bench of the release 1.1 and speed grade
# configurations, run here from three start states on the RTL that SIM_DESIGN names.
SCAN_CAPTURE_DIR   ?= $(CHECKS_DIR)/scan_capture
SCAN_CAPTURE_RUN   ?= rtl
SCAN_CAPTURE_RTL   ?= .
SCAN_CAPTURE_BENCH := tests/scan_mode_tb.sv
SCAN_CAPTURE_BIN    = $(SCAN_CAPTURE_DIR)/$(SCAN_CAPTURE_RUN)/obj/Vapolda_sic_scan_tb

.PHONY: scan-capture scan-capture-fails
scan-capture:
	@mkdir -p $(SCAN_CAPTURE_DIR)/$(SCAN_CAPTURE_RUN)
	taskset -c $(CHECK_CPUS) verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    -j $(CHECK_THREADS) --top-module apolda_sic_scan_tb -Mdir $(SCAN_CAPTURE_DIR)/$(SCAN_CAPTURE_RUN)/obj \
	    $(SIM_MODELS) $(addprefix $(SCAN_CAPTURE_RTL)/,$(SIM_RTL)) $(SCAN_CAPTURE_BENCH) \
	    > $(SCAN_CAPTURE_DIR)/$(SCAN_CAPTURE_RUN)/build.log 2>&1 \
	    || { tail -30 $(SCAN_CAPTURE_DIR)/$(SCAN_CAPTURE_RUN)/build.log; exit 1; }
	@failed=0; \
	for start in 0 1 2; do \
	    log=$(SCAN_CAPTURE_DIR)/$(SCAN_CAPTURE_RUN)/start$$start.log; \
	    taskset -c $(CHECK_CPUS) ./$(SCAN_CAPTURE_BIN) +verilator+rand+reset+$$start > $$log 2>&1 < /dev/null; \
	    if [ $$? -eq 0 ] && grep -v '^- ' $$log | tail -1 | grep -q '^BENCH PASS'; then \
	        echo "start $$start: PASS"; \
	    else \
	        failed=$$((failed + 1)); echo "start $$start: FAIL"; grep -h 'BENCH FAIL\|%Error' $$log | head -3 | sed 's/^/    /'; \
	    fi; \
	done; \
	[ $$failed -eq 0 ] || { echo "scan-capture: $$failed start(s) failed"; exit 1; }

# scan_clk lost from the pclk root mux, so the register file sees no edge in scan mode
scan-capture-fails: rtl_folder = $(patsubst %/,%,$(dir $(firstword $(SIM_RTL))))
scan-capture-fails:
	rm -rf $(SCAN_CAPTURE_DIR)/mutant13/copy
	mkdir -p $(SCAN_CAPTURE_DIR)/mutant13/copy/$(rtl_folder)
	cp -r $(rtl_folder)/. $(SCAN_CAPTURE_DIR)/mutant13/copy/$(rtl_folder)/
	patch -s -p1 -d $(SCAN_CAPTURE_DIR)/mutant13/copy/$(rtl_folder)/.. < tests/cases/mutant_seed23_13_pclk_scan_clock.patch
	! $(MAKE) --no-print-directory scan-capture SCAN_CAPTURE_RUN=mutant13 SCAN_CAPTURE_RTL=$(SCAN_CAPTURE_DIR)/mutant13/copy
	grep -q '^BENCH FAIL \[scan_apb\] .*APB read of 0x01c: pready is 0' $(SCAN_CAPTURE_DIR)/mutant13/start0.log
	@echo "the scan capture bench failed without scan_clk at the pclk root, as it should"
