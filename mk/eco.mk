# Release 1.1, the programmable clip hangover: a functional ECO on the routed database of
# release 1.0. The patch in eco/hangover/ is applied to a copy of the RTL and testbench, the
# copy is synthesized with the release's script and settings, and the difference is brought
# into the routed layout, which then runs through the release's own ECO and final stages.

ECO_NAME    := hangover
ECO         := build/eco/$(ECO_NAME)
ECO_SRC     := $(ECO)/src
ECO_FLOW    := $(ECO)/flow
ECO_REPORTS := $(ECO_FLOW)/reports
ECO_LOGS    := $(ECO_FLOW)/logs
ECO_VIEWS   := $(ECO)/views
ECO_PATCHES := eco/$(ECO_NAME)/rtl.patch $(wildcard eco/$(ECO_NAME)/tb.patch)
ECO_DESIGN  := eco/$(ECO_NAME)/design.json

# Sources that the patch touches are taken from the copy, the rest from the release.
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))' 2>/dev/null)

.PHONY: eco-source eco-synth eco-layout eco-final eco-views eco-signoff eco-checks

# patched copy
$(ECO)/src.sha256: FORCE
	$(call stamp,$(ECO_PATCHES) $(wildcard rtl/*.sv) $(wildcard tb/*.sv),patch -p1)

$(ECO_SRC)/.applied: $(ECO)/src.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for file in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --fuzz=0 < $$file || exit 1; done
	touch $@

eco-source: $(ECO_SRC)/.applied

# synthesis of the patched copy, with the release's script and settings
$(ECO_FLOW)/1_synth.sha256: $(ECO_SRC)/.applied FORCE
	$(call stamp,$(wildcard $(ECO_SRC)/rtl/*.sv) $(ECO_DESIGN) $(SDC_FUNC) $(SYNTH_SCRIPT) tools/tools.mk,$(SYNTH_VERSION) TAPS=$(TAPS) $(SYNTH_EFFORT) $(SS_LIBS) $(MACRO_LIBS) $(DONT_USE))

$(ECO_FLOW)/1_synth.v: $(ECO_FLOW)/1_synth.sha256
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	RTL_FILES="$(ECO_RTL_FILES)" NETLIST=$@ FLOW_BUILD_DIR=$(ECO_FLOW) REPORT_DIR=$(ECO_REPORTS) \
	THREADS=$(THREADS) taskset -c $(CPUS) $(synth_run) 2>&1 | tee $(ECO_LOGS)/1_synth.log

eco-synth: $(ECO_FLOW)/1_synth.v

# registers whose next state the patch changes, from the two versions of the RTL
$(ECO_FLOW)/registers.txt: $(ECO_FLOW)/1_synth.v $(FLOW)/1_synth.v flow/eco_registers.py
	TMPDIR=/tmp taskset -c $(CPUS) python3 flow/eco_registers.py --old $(RTL_FILES) --new $(ECO_RTL_FILES) \
	    --models $(wildcard tb/models/*.sv) --top $(TOP) --parameter TAPS=$(TAPS) \
	    --netlist $(FLOW)/1_synth.v --netlist $(ECO_FLOW)/1_synth.v --folder $(ECO_FLOW)/registers --out $@

# the patch of the routed layout
$(ECO_FLOW)/patch.tcl: $(ECO_FLOW)/registers.txt $(ECO_FLOW)/1_synth.v $(FLOW)/final.def $(FLOW)/scan_chains.txt flow/eco_patch.py
	python3 flow/eco_patch.py --old $(FLOW)/1_synth.v --new $(ECO_FLOW)/1_synth.v --registers $(ECO_FLOW)/registers.txt \
	    --layout $(FLOW)/final.v --layout-def $(FLOW)/final.def --chains $(FLOW)/scan_chains.txt \
	    $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) $(addprefix --lib ,$(SS_LIBS)) --work $(ECO_FLOW)/match \
	    --tcl $@ --chains-out $(ECO_FLOW)/scan_chains.txt --summary $(ECO_FLOW)/patch.json \
	    | tee $(ECO_LOGS)/patch.log

# ECO stages, each on the last one's database. The release's ECO and final stages run as they are.
define eco_stage
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	FLOW_BUILD_DIR=$(ECO_FLOW) REPORT_DIR=$(ECO_REPORTS) ECO_START=$(FLOW)/final.odb ECO_PATCH=$(ECO_FLOW)/patch.tcl \
	THREADS=$(PLACE_THREADS) taskset -c $(PLACE_CPUS) $(call pnr_run,$(PLACE_THREADS),$(ECO_LOGS)/$(1).log,flow/$(2).tcl)
	FLOW_BUILD_DIR=$(ECO_FLOW) QT_QPA_PLATFORM=offscreen STAGE=$(1) openroad -no_init -no_splash -exit flow/picture.tcl \
	    > $(ECO_LOGS)/$(1).picture.log
endef

ECO_APPLY_INPUTS = $(FLOW)/final.odb $(ECO_FLOW)/patch.tcl $(SDC_FUNC) flow/common.tcl flow/corners.tcl flow/clock_report.tcl \
                   flow/eco_apply.tcl flow/picture.tcl tools/tools.mk
$(ECO_FLOW)/9_detail_route.sha256: $(ECO_FLOW)/patch.tcl FORCE
	$(call stamp,$(ECO_APPLY_INPUTS),$(PNR_VERSION) $(FF_LIBS))

$(ECO_FLOW)/9_detail_route.odb: $(ECO_FLOW)/9_detail_route.sha256
	$(call eco_stage,9_detail_route,eco_apply)

ECO_ECO_INPUTS = $(ECO_FLOW)/9_detail_route.odb $(SDC_FUNC) $(SDC_SHIFT) flow/common.tcl flow/corners.tcl flow/clock_report.tcl \
                 flow/eco.tcl flow/picture.tcl tools/tools.mk
$(ECO_FLOW)/10_eco.sha256: $(ECO_FLOW)/9_detail_route.odb FORCE
	$(call stamp,$(ECO_ECO_INPUTS),$(PNR_VERSION) $(FF_LIBS))

$(ECO_FLOW)/10_eco.odb: $(ECO_FLOW)/10_eco.sha256
	$(call eco_stage,10_eco,eco)

$(ECO_FLOW)/trunk_plan.csv: $(FLOW)/trunk_plan.csv
	@mkdir -p $(@D)
	cp $< $@

ECO_FINAL_INPUTS = $(ECO_FLOW)/10_eco.odb $(ECO_FLOW)/trunk_plan.csv $(SDC_FUNC) flow/common.tcl flow/final.tcl \
                   flow/merge_gds.py flow/picture.tcl tools/tools.mk
$(ECO_FLOW)/final.sha256: $(ECO_FLOW)/10_eco.odb $(ECO_FLOW)/trunk_plan.csv FORCE
	$(call stamp,$(ECO_FINAL_INPUTS),$(PNR_VERSION))

$(ECO_FLOW)/final.odb: $(ECO_FLOW)/final.sha256
	$(call eco_stage,final,final)

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.odb
	$(PYTHON_EXE) flow/merge_gds.py $(ECO_FLOW)/final.def $@ $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	    > $(ECO_LOGS)/final_gds.log 2>&1

eco-layout: $(ECO_FLOW)/9_detail_route.odb
eco-final: $(ECO_FLOW)/final.gds

# hand-off views of release 1.1, from the layout after the ECO. The release's view rules run
# on the ECO's folders, and -o keeps make from rebuilding the layout by the release's stages.
ECO_KEEP := $(addprefix -o ,$(ECO_FLOW)/final.odb $(ECO_FLOW)/final.gds $(ECO_FLOW)/final.v $(ECO_FLOW)/trunk_routed.csv)

eco-views: $(ECO_FLOW)/final.gds
	$(MAKE) --no-print-directory views FLOW=$(ECO_FLOW) VIEWS=$(ECO_VIEWS) $(ECO_KEEP)

# the project's checks on the layout after the ECO: scan shift through every chain, reset
# state, clock targets, SLVT share, floorplan and scan targets, and the LEF read back
ECO_CHECKS := build/eco/$(ECO_NAME)/checks
eco-checks: eco-views
	status=0; \
	$(MAKE) --no-print-directory checks CHECK_FLOW=$(ECO_FLOW) CHECKS_DIR=$(ECO_CHECKS) || status=1; \
	$(MAKE) --no-print-directory floorplan-check FLOORPLAN_CHECK_DEF=$(ECO_FLOW)/final.def \
	    FLOORPLAN_CHECK_CHAINS=$(ECO_FLOW)/scan_chains.txt || status=1; \
	$(MAKE) --no-print-directory lef-check LEF_CHECK_LEF=$(ECO_VIEWS)/apolda_sic.lef LEF_CHECK_DIR=$(ECO_CHECKS)/lef_notch \
	    FLOW=$(ECO_FLOW) VIEWS=$(ECO_VIEWS) $(ECO_KEEP) || status=1; \
	exit $$status

# the whole sign-off of release 1.1, then its project checks
eco-signoff: eco-views
	status=0; \
	signoff run signoff/$(DESIGN)_$(ECO_NAME).toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status
