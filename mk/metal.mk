# Release 1.4, a metal-only change of the GUARD register on release 1.3's routed layout. The
# patch in eco/metal/ is applied to a copy of release 1.1's patched sources, which the speed
# grade and release 1.3 use. The patched copy is synthesized once as the reference netlist of
# the equivalence check; the layout is release 1.3's final database with spare cells rewired.

METAL         := build/metal
METAL_SRC     := $(METAL)/src
METAL_DESIGN  := eco/metal/design.json
METAL_PATCHES := eco/metal/rtl.patch $(wildcard eco/metal/tb.patch)
METAL_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(METAL_DESIGN)"))["files"]))' 2>/dev/null)

.PHONY: metal-source

# patched copy of release 1.1's patched copy
$(METAL)/src.sha256: FORCE
	$(call stamp,$(ECO_PATCHES) $(METAL_PATCHES) $(wildcard rtl/*.sv) $(wildcard tb/*.sv),patch -p1)

$(METAL_SRC)/.applied: $(METAL)/src.sha256 $(ECO_SRC)/.applied
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(METAL_SRC)/
	for file in $(METAL_PATCHES); do patch -d $(METAL_SRC) -p1 --no-backup-if-mismatch --fuzz=0 < $$file || exit 1; done
	touch $@

metal-source: $(METAL_SRC)/.applied

# reference netlist of the equivalence check: the patched copy synthesized with the grade's
# settings, in a folder of its own, and never laid out
METAL_SYNTH    := $(METAL)/synth
METAL_SETTINGS  = $(FAST_SETTINGS) FLOW=$(METAL_SYNTH) DESIGN_JSON=$(METAL_DESIGN) RTL_FILES="$(METAL_RTL_FILES)"

.PHONY: metal-synth
metal-synth: metal-source
	$(MAKE) --no-print-directory $(METAL_SETTINGS) synth

# The metal-only stage on release 1.3's final database, then the release's final stage and the
# GDS merge as they are. METAL_HOLD_BUFFERS names spare buffers for the pwdata[23] path, should
# that path miss hold.
METAL_FLOW    := $(METAL)/flow
# release 1.3's layout, named here since mk/spares.mk is read after this file
METAL_BASE    := build/spares/flow
METAL_REPORTS := $(METAL_FLOW)/reports
METAL_LOGS    := $(METAL_FLOW)/logs
METAL_VIEWS   := $(METAL)/views
METAL_CHECKS  := $(METAL)/checks
METAL_HOLD_BUFFERS ?=
export METAL_HOLD_BUFFERS

define metal_stage
	@mkdir -p $(METAL_LOGS) $(METAL_REPORTS)
	FLOW_BUILD_DIR=$(METAL_FLOW) REPORT_DIR=$(METAL_REPORTS) METAL_START=$(METAL_BASE)/final.odb SDC_FUNC=$(FAST_SDC_FUNC) \
	THREADS=$(PLACE_THREADS) taskset -c $(PLACE_CPUS) $(call pnr_run,$(PLACE_THREADS),$(METAL_LOGS)/$(1).log,flow/$(2).tcl)
	FLOW_BUILD_DIR=$(METAL_FLOW) QT_QPA_PLATFORM=offscreen STAGE=$(1) openroad -no_init -no_splash -exit flow/picture.tcl \
	    > $(METAL_LOGS)/$(1).picture.log
endef

METAL_ECO_INPUTS = $(METAL_BASE)/final.odb $(FAST_SDC_FUNC) $(SDC_SHIFT) flow/common.tcl flow/corners.tcl flow/metal_eco.tcl \
                   flow/picture.tcl tools/tools.mk
$(METAL_FLOW)/10_eco.sha256: FORCE
	$(call stamp,$(METAL_ECO_INPUTS),$(PNR_VERSION) $(FF_LIBS) METAL_HOLD_BUFFERS=$(METAL_HOLD_BUFFERS))

$(METAL_FLOW)/10_eco.odb: $(METAL_FLOW)/10_eco.sha256
	$(call metal_stage,10_eco,metal_eco)

$(METAL_FLOW)/trunk_plan.csv: $(METAL_BASE)/trunk_plan.csv
	@mkdir -p $(@D)
	cp $< $@

$(METAL_FLOW)/scan_chains.txt: $(METAL_BASE)/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

# The layout's cells are release 1.3's, so the reset check reads release 1.3's netlist.
$(METAL_FLOW)/1_synth.v: $(METAL_BASE)/1_synth.v
	@mkdir -p $(@D)
	cp $(METAL_BASE)/1_synth.v $@

METAL_FINAL_INPUTS = $(METAL_FLOW)/10_eco.odb $(METAL_FLOW)/trunk_plan.csv $(FAST_SDC_FUNC) flow/common.tcl flow/final.tcl \
                     flow/merge_gds.py flow/picture.tcl tools/tools.mk
$(METAL_FLOW)/final.sha256: $(METAL_FLOW)/10_eco.odb $(METAL_FLOW)/trunk_plan.csv FORCE
	$(call stamp,$(METAL_FINAL_INPUTS),$(PNR_VERSION))

$(METAL_FLOW)/final.odb: $(METAL_FLOW)/final.sha256
	$(call metal_stage,final,final)

$(METAL_FLOW)/final.gds: $(METAL_FLOW)/final.odb $(METAL_FLOW)/scan_chains.txt $(METAL_FLOW)/1_synth.v
	$(PYTHON_EXE) flow/merge_gds.py $(METAL_FLOW)/final.def $@ $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	    > $(METAL_LOGS)/final_gds.log 2>&1

# ECO report: the cells and nets changed, and the GDS layers that differ from release 1.3
METAL_ECO_REPORT := $(METAL_REPORTS)/metal_eco_report.txt
$(METAL_ECO_REPORT): $(METAL_FLOW)/final.gds $(METAL_BASE)/final.gds flow/metal_masks.py
	$(PYTHON_EXE) flow/metal_masks.py $(METAL_BASE)/final.gds $(METAL_FLOW)/final.gds $(TOP) $(METAL_REPORTS)/10_metal.txt \
	    $(PLATFORM_DIR)/KLayout/asap7.lyp $@.new > $(METAL_LOGS)/metal_eco_report.log 2>&1
	mv $@.new $@

.PHONY: metal-final metal-eco-report metal-query metal-query-fails
metal-eco-report: $(METAL_ECO_REPORT)

# release 1.3 first, then the change on its database
metal-final: metal-source
	$(MAKE) --no-print-directory spares-final
	$(MAKE) --no-print-directory $(METAL_FLOW)/final.gds

# The stage's query alone on a layout, which it leaves as it is. Its bad input is release 1.0's
# layout, where pstrb[2] is unread and meets no buffer.
METAL_QUERY_DB ?= $(METAL_BASE)/final.odb
METAL_QUERY_BAD_DB ?= $(FLOW)/final.odb
metal_query = mkdir -p $(METAL)/query/$(2) && FLOW_BUILD_DIR=$(METAL)/query/$(2) REPORT_DIR=$(METAL)/query/$(2) METAL_START=$(1) \
	METAL_QUERY_ONLY=1 SDC_FUNC=$(3) THREADS=$(THREADS) taskset -c $(CPUS) \
	$(call pnr_run,$(THREADS),$(METAL)/query/$(2)/query.log,flow/metal_eco.tcl)

metal-query:
	$(call metal_query,$(METAL_QUERY_DB),good,$(FAST_SDC_FUNC))
	grep -q 'metal: the net reaches the 4 HANGOVER registers' $(METAL)/query/good/query.log

metal-query-fails:
	! { $(call metal_query,$(METAL_QUERY_BAD_DB),bad,$(SDC_FUNC)); }
	grep -F 'pstrb[2] has 0 loads, where the cut needs exactly one port buffer' $(METAL)/query/bad/query.log
	@echo "the metal-only stage's query failed on release 1.0's layout, as it should"

# hand-off views, by the release's view rules on this layout
METAL_KEEP := $(addprefix -o ,$(METAL_FLOW)/final.odb $(METAL_FLOW)/final.gds $(METAL_FLOW)/final.v $(METAL_FLOW)/trunk_routed.csv)

.PHONY: metal-views metal-checks metal-signoff metal-lef-compare metal-lef-compare-fails

metal-views: metal-final
	$(MAKE) --no-print-directory $(SPARES_SETTINGS) FLOW=$(METAL_FLOW) views VIEWS=$(METAL_VIEWS) $(METAL_KEEP)

# The project's checks on the new layout as on release 1.3, the spare check with the used list,
# and the LEF against release 1.3's, whose slot this release takes.
metal-checks: metal-final
	status=0; \
	$(MAKE) --no-print-directory -k metal-views || status=1; \
	$(MAKE) --no-print-directory checks $(SPARES_SETTINGS) FLOW=$(METAL_FLOW) CHECK_FLOW=$(METAL_FLOW) CHECKS_DIR=$(METAL_CHECKS) \
	    SIM_DESIGN=$(METAL_DESIGN) $(METAL_KEEP) || status=1; \
	$(MAKE) --no-print-directory floorplan-check FLOORPLAN_CHECK_DEF=$(METAL_FLOW)/final.def \
	    FLOORPLAN_CHECK_CHAINS=$(METAL_FLOW)/scan_chains.txt FLOORPLAN_CHECK_OUTLINE=$(METAL_BASE)/final.def || status=1; \
	$(MAKE) --no-print-directory metal-spare-check metal-spare-check-fails || status=1; \
	$(MAKE) --no-print-directory lef-check LEF_CHECK_LEF=$(METAL_VIEWS)/apolda_sic.lef LEF_CHECK_DIR=$(METAL_CHECKS)/lef_notch \
	    $(SPARES_SETTINGS) FLOW=$(METAL_FLOW) VIEWS=$(METAL_VIEWS) $(METAL_KEEP) || status=1; \
	$(MAKE) --no-print-directory metal-lef-compare metal-lef-compare-fails || status=1; \
	$(MAKE) --no-print-directory metal-query metal-query-fails || status=1; \
	$(MAKE) --no-print-directory metal-eco-report || status=1; \
	exit $$status

metal-lef-compare:
	$(MAKE) --no-print-directory fast-lef-compare FAST_VIEWS=$(METAL_VIEWS) FAST_LEF_REFERENCE=views/spares/apolda_sic.lef

metal-lef-compare-fails:
	$(MAKE) --no-print-directory fast-lef-compare-fails FAST_CHECKS=$(METAL_CHECKS) FAST_LEF_REFERENCE=views/spares/apolda_sic.lef

# the whole sign-off of this release, then its project checks; the reference netlist is the
# configuration's files.synth
metal-signoff: metal-final metal-synth
	status=0; \
	$(MAKE) --no-print-directory -k metal-views || status=1; \
	signoff run signoff/$(DESIGN)_metal.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory metal-checks || status=1; \
	exit $$status
