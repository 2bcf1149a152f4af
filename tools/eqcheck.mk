# Equivalence of the stitched netlist with the RTL, in functional mode

EQ_DESIGN ?= design.json
EQ_TOP ?= $(shell python3 -c 'import json; print(json.load(open("$(EQ_DESIGN)"))["top"])')
EQ_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(EQ_DESIGN)"))["files"]))')
EQ_NETLIST ?= build/flow/scan_stitched.v
EQ_HINTS ?= build/flow/1_synth_stages
EQ_CPUS ?= 0-3
EQ_BUDGET_S ?= 3600

EQ_KIT_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIBS ?= $(or $(strip $(SS_LIBS) $(MACRO_LIBS)), \
	$(wildcard $(EQ_KIT_LIBS)/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*) \
	$(wildcard $(EQ_KIT_LIBS)/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*) \
	$(EQ_KIT_LIBS)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	$(EQ_KIT_LIBS)/fakeram7_256x32.lib $(EQ_KIT_LIBS)/fakeram_256x64.lib)

# eqcheck refuses a path through a symbolic link, and build/ is one, so it runs in the
# real folder with its inputs one folder below.
EQ_FOLDER ?= equivalence
EQ_DIR = $(shell realpath build)/$(EQ_FOLDER)

.PHONY: equivalence
equivalence: $(EQ_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	taskset -c $(EQ_CPUS) gatesyn ref --top $(EQ_TOP) $(addprefix --lib ,$(EQ_LIBS)) \
		$(if $(TAPS),-G TAPS=$(TAPS)) --remove-port scan_out \
		--findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(EQ_RTL)
	$(if $(wildcard $(EQ_HINTS)),cp -r $(EQ_HINTS) $(EQ_DIR)/in/hints)
	python3 tools/eqcheck_prepare.py --netlist $(EQ_NETLIST) --top $(EQ_TOP) --folder $(EQ_DIR) \
		--remove-port scan_out $(addprefix --lib ,$(EQ_LIBS)) \
		--clock core_clk --clock pclk --clock scan_clk --hold scan_en=0 \
		--reset core_rst_n=0 --reset presetn=0 --reset-cycles 8 \
		--ignore-cell 'TAPCELL*' --ignore-cell 'FILLER*' --ignore-cell 'DECAP*' \
		--findings $(EQ_DIR)/in/findings.txt $(if $(wildcard $(EQ_HINTS)),--hints in/hints) \
		--budget $(EQ_BUDGET_S) --threads 4
	cd $(EQ_DIR) && taskset -c $(EQ_CPUS) eqcheck --config job.yaml
