# Apolda-SIC: synthesis and layout stages. The tools and their options are in tools/tools.mk.
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

DESIGN := apolda_sic
TOP    := apolda_sic
TAPS   ?= 20

include tools/tools.mk

# sources
DESIGN_JSON ?= design.json
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
SDC_FUNC  := constraints/$(DESIGN).func.sdc
SDC_SHIFT := constraints/$(DESIGN).shift.sdc

# ASAP7 views at SS
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef
TECH_LEF     := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS    := $(foreach vt,L SL R,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS   := $(LEF_DIR)/fakeram7_256x32.lef $(LEF_DIR)/fakeram_256x64.lef
MACRO_LIBS   := $(LIB_DIR)/fakeram7_256x32.lib $(LIB_DIR)/fakeram_256x64.lib
ss_libs       = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib
# LVT first, since the first library sets the units. RVT is read only for the port driver that the
# constraints name and for the ICG inside the clock gate wrapper.
SS_LIBS      := $(call ss_libs,LVT) $(call ss_libs,SLVT) \
                $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# Cells that no step may choose. Flops are DFFHQN only, whose scan twin SDFH has the same QN pin.
# No SLVT flop, no RVT cell, and the platform's weak cells stay out.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* ICG* DHL* DLL* DFF*_SL *_R

# runs
FLOW          := build/flow
REPORTS       := $(FLOW)/reports
LOGS          := $(FLOW)/logs
THREADS       ?= 4
CPUS          ?= 0-3
PLACE_THREADS ?= 8
PLACE_CPUS    ?= 0-7
# The outline frozen at RTL freeze (die 274.32 x 137.16 um): the floorplan takes the height from
# here, and its sizing from the synthesized area is printed beside it only.
DIE_HEIGHT    ?= 137.16

# Trunk and balance settings that a speed grade sets (mk/fast.mk); empty for the releases
TRUNK_ROOT_PS        ?=
TRUNK_NORTH_FROM     ?=
TRUNK_UPPER_PADS     ?=
TRUNK_GATE_TARGET_PS ?=
TRUNK_SOLVER_HOP     ?=
CTS_BALANCE_SHORT_PS ?=
# the hand-off LEF of a release whose pins a grade keeps
FLOORPLAN_PINS_LEF   ?=
# spare cell clusters after the first global placement (release 1.3), and the flow whose
# synthesized netlist a layout takes in place of its own synthesis
SPARE_CELLS          ?=
SYNTH_FROM           ?=
TRUNK_SETTINGS   = $(strip $(if $(TRUNK_ROOT_PS),TRUNK_ROOT_PS=$(TRUNK_ROOT_PS)) $(if $(TRUNK_NORTH_FROM),TRUNK_NORTH_FROM=$(TRUNK_NORTH_FROM)) \
                   $(if $(TRUNK_UPPER_PADS),TRUNK_UPPER_PADS=$(TRUNK_UPPER_PADS)) \
                   $(if $(TRUNK_GATE_TARGET_PS),TRUNK_GATE_TARGET_PS=$(TRUNK_GATE_TARGET_PS)) \
                   $(if $(TRUNK_SOLVER_HOP),TRUNK_SOLVER_HOP=$(TRUNK_SOLVER_HOP)))
BALANCE_SETTINGS = $(if $(CTS_BALANCE_SHORT_PS),CTS_BALANCE_SHORT_PS=$(CTS_BALANCE_SHORT_PS))
export SPARE_CELLS FLOORPLAN_PINS_LEF TRUNK_ROOT_PS TRUNK_NORTH_FROM TRUNK_UPPER_PADS TRUNK_GATE_TARGET_PS TRUNK_SOLVER_HOP CTS_BALANCE_SHORT_PS

export TOP TAPS DESIGN_JSON RTL_FILES PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS SS_LIBS DONT_USE DIE_HEIGHT
export FLOW_BUILD_DIR := $(FLOW)
export REPORT_DIR := $(REPORTS)
export NETLIST := $(FLOW)/1_synth.v
export SDC_FUNC SDC_SHIFT
export SYNTH_EFFORT

.PHONY: synth floorplan pdn global_place detail_place place clean_flow FORCE
synth: $(FLOW)/1_synth.v
floorplan: $(FLOW)/2_floorplan.odb
pdn: $(FLOW)/3_pdn.odb
global_place: $(FLOW)/4_global_place.odb
detail_place: $(FLOW)/5_detail_place.odb
place: detail_place

# A stage reruns when the sha256 of its inputs changes. The stamp is rewritten only then, so a new
# date alone (a fresh checkout, a touch) reruns nothing.
define stamp
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { sha256sum $(1) && echo '$(2)'; } > $$new && \
	    if cmp -s $@ $$new; then rm -f $$new; else mv -f $$new $@; fi
endef

# A layout stage: its script under flow/, then a picture of its DEF.
define layout_stage
	@mkdir -p $(LOGS) $(REPORTS)
	THREADS=$(2) taskset -c $(3) $(call pnr_run,$(2),$(LOGS)/$(1).log,flow/$(4).tcl)
	QT_QPA_PLATFORM=offscreen STAGE=$(1) openroad -no_init -no_splash -exit flow/picture.tcl > $(LOGS)/$(1).picture.log
endef

# synthesis
$(FLOW)/1_synth.sha256: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FUNC) $(SYNTH_SCRIPT) tools/tools.mk,$(SYNTH_VERSION) TAPS=$(TAPS) $(SYNTH_EFFORT) $(SS_LIBS) $(MACRO_LIBS) $(DONT_USE))

ifeq ($(SYNTH_FROM),)
$(FLOW)/1_synth.v: $(FLOW)/1_synth.sha256
	@test -n "$(RTL_FILES)" || { echo "no RTL: $(DESIGN_JSON) lists no files and RTL_FILES is not set"; exit 1; }
	@mkdir -p $(LOGS) $(REPORTS)
	THREADS=$(THREADS) taskset -c $(CPUS) $(synth_run) 2>&1 | tee $(LOGS)/1_synth.log
else
# a layout of another flow's netlist, taken with its synthesis stages as it stands
$(FLOW)/1_synth.v: $(SYNTH_FROM)/1_synth.v
	@mkdir -p $(LOGS) $(REPORTS)
	rm -rf $(FLOW)/1_synth_stages
	$(if $(wildcard $(SYNTH_FROM)/1_synth_stages),cp -r $(SYNTH_FROM)/1_synth_stages $(FLOW)/)
	cp $< $@
endif

# floorplan, with the clock trunk plan and the scan swap when their scripts are there
FLOORPLAN_INPUTS = $(FLOW)/1_synth.v $(DESIGN_JSON) $(SDC_FUNC) flow/common.tcl flow/floorplan.tcl flow/picture.tcl tools/tools.mk \
                   $(wildcard flow/trunk_plan.tcl flow/scan_swap.tcl) $(FLOORPLAN_PINS_LEF)
$(FLOW)/2_floorplan.sha256: $(FLOW)/1_synth.v FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(PNR_VERSION) DIE_HEIGHT=$(DIE_HEIGHT) $(SS_LIBS) $(DONT_USE)$(if $(TRUNK_SETTINGS), $(TRUNK_SETTINGS)))

$(FLOW)/2_floorplan.odb: $(FLOW)/2_floorplan.sha256
	$(call layout_stage,2_floorplan,$(THREADS),$(CPUS),floorplan)

# power grid
PDN_INPUTS = $(FLOW)/2_floorplan.odb $(SDC_FUNC) flow/common.tcl flow/pdn.tcl flow/picture.tcl tools/tools.mk
$(FLOW)/3_pdn.sha256: $(FLOW)/2_floorplan.odb FORCE
	$(call stamp,$(PDN_INPUTS),$(PNR_VERSION))

$(FLOW)/3_pdn.odb: $(FLOW)/3_pdn.sha256
	$(call layout_stage,3_pdn,$(THREADS),$(CPUS),pdn)

# global placement, with the scan stitch when its script is there
GLOBAL_PLACE_INPUTS = $(FLOW)/3_pdn.odb $(SDC_FUNC) flow/common.tcl flow/global_place.tcl flow/picture.tcl tools/tools.mk \
                      $(wildcard flow/scan_stitch.tcl) $(if $(SPARE_CELLS),flow/spare_cells.tcl $(FLOW)/trunk_plan.csv)
$(FLOW)/4_global_place.sha256: $(FLOW)/3_pdn.odb FORCE
	$(call stamp,$(GLOBAL_PLACE_INPUTS),$(PNR_VERSION)$(if $(SPARE_CELLS), SPARE_CELLS=$(SPARE_CELLS)))

$(FLOW)/4_global_place.odb: $(FLOW)/4_global_place.sha256
	$(call layout_stage,4_global_place,$(PLACE_THREADS),$(PLACE_CPUS),global_place)

# detailed placement
DETAIL_PLACE_INPUTS = $(FLOW)/4_global_place.odb $(SDC_FUNC) flow/common.tcl flow/detail_place.tcl flow/picture.tcl tools/tools.mk
$(FLOW)/5_detail_place.sha256: $(FLOW)/4_global_place.odb FORCE
	$(call stamp,$(DETAIL_PLACE_INPUTS),$(PNR_VERSION))

$(FLOW)/5_detail_place.odb: $(FLOW)/5_detail_place.sha256
	$(call layout_stage,5_detail_place,$(PLACE_THREADS),$(PLACE_CPUS),detail_place)

# fast views, for hold repair from the clock tree on
FF_LIBS := $(subst _SS_,_FF_,$(SS_LIBS))
export FF_LIBS

.PHONY: cts global_route shift_hold detail_route route eco final
cts: $(FLOW)/6_cts.odb
global_route: $(FLOW)/7_global_route.odb
shift_hold: $(FLOW)/8_shift_hold.odb
detail_route: $(FLOW)/9_detail_route.odb
route: detail_route
eco: $(FLOW)/10_eco.odb
final: $(FLOW)/final.gds

# clock tree, after the trunk plan written at floorplan
CTS_INPUTS = $(FLOW)/5_detail_place.odb $(FLOW)/trunk_plan.csv $(SDC_FUNC) flow/common.tcl flow/corners.tcl \
             flow/clock_report.tcl flow/cts.tcl flow/picture.tcl tools/tools.mk
$(FLOW)/6_cts.sha256: $(FLOW)/5_detail_place.odb FORCE
	$(call stamp,$(CTS_INPUTS),$(PNR_VERSION) $(FF_LIBS)$(if $(BALANCE_SETTINGS), $(BALANCE_SETTINGS)))

$(FLOW)/6_cts.odb: $(FLOW)/6_cts.sha256
	$(call layout_stage,6_cts,$(PLACE_THREADS),$(PLACE_CPUS),cts)

# global routing
GLOBAL_ROUTE_INPUTS = $(FLOW)/6_cts.odb $(SDC_FUNC) flow/common.tcl flow/corners.tcl flow/clock_report.tcl \
                      flow/global_route.tcl flow/picture.tcl tools/tools.mk
$(FLOW)/7_global_route.sha256: $(FLOW)/6_cts.odb FORCE
	$(call stamp,$(GLOBAL_ROUTE_INPUTS),$(PNR_VERSION) $(FF_LIBS))

$(FLOW)/7_global_route.odb: $(FLOW)/7_global_route.sha256
	$(call layout_stage,7_global_route,$(PLACE_THREADS),$(PLACE_CPUS),global_route)

# hold repair in scan shift
SHIFT_HOLD_INPUTS = $(FLOW)/7_global_route.odb $(SDC_SHIFT) flow/common.tcl flow/corners.tcl flow/shift_hold.tcl \
                    flow/picture.tcl tools/tools.mk
$(FLOW)/8_shift_hold.sha256: $(FLOW)/7_global_route.odb FORCE
	$(call stamp,$(SHIFT_HOLD_INPUTS),$(PNR_VERSION) $(FF_LIBS))

$(FLOW)/8_shift_hold.odb: $(FLOW)/8_shift_hold.sha256
	$(call layout_stage,8_shift_hold,$(PLACE_THREADS),$(PLACE_CPUS),shift_hold)

# fill and detailed routing
DETAIL_ROUTE_INPUTS = $(FLOW)/8_shift_hold.odb $(SDC_FUNC) flow/common.tcl flow/corners.tcl flow/clock_report.tcl \
                      flow/detail_route.tcl flow/picture.tcl tools/tools.mk
$(FLOW)/9_detail_route.sha256: $(FLOW)/8_shift_hold.odb FORCE
	$(call stamp,$(DETAIL_ROUTE_INPUTS),$(PNR_VERSION) $(FF_LIBS))

$(FLOW)/9_detail_route.odb: $(FLOW)/9_detail_route.sha256
	$(call layout_stage,9_detail_route,$(PLACE_THREADS),$(PLACE_CPUS),detail_route)

# ECO on the routed layout: both modes at SS and FF on extracted wires, and a repair of what fails
ECO_INPUTS = $(FLOW)/9_detail_route.odb $(SDC_FUNC) $(SDC_SHIFT) flow/common.tcl flow/corners.tcl flow/clock_report.tcl \
             flow/eco.tcl flow/picture.tcl tools/tools.mk
$(FLOW)/10_eco.sha256: $(FLOW)/9_detail_route.odb FORCE
	$(call stamp,$(ECO_INPUTS),$(PNR_VERSION) $(FF_LIBS))

$(FLOW)/10_eco.odb: $(FLOW)/10_eco.sha256
	$(call layout_stage,10_eco,$(PLACE_THREADS),$(PLACE_CPUS),eco)

# final views: DEF, database and netlist from the router, then the GDS merged by KLayout
FINAL_INPUTS = $(FLOW)/10_eco.odb $(SDC_FUNC) flow/common.tcl flow/final.tcl flow/merge_gds.py \
               flow/picture.tcl tools/tools.mk
$(FLOW)/final.sha256: $(FLOW)/10_eco.odb FORCE
	$(call stamp,$(FINAL_INPUTS),$(PNR_VERSION))

$(FLOW)/final.odb: $(FLOW)/final.sha256
	$(call layout_stage,final,$(THREADS),$(CPUS),final)

$(FLOW)/final.gds: $(FLOW)/final.odb
	$(PYTHON_EXE) flow/merge_gds.py $(FLOW)/final.def $@ $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	    > $(LOGS)/final_gds.log 2>&1

# worst path and SLVT cells of each multiplier family, at a placed or routed stage
FAMILY_STAGE ?= 5_detail_place
FAMILY_PROPAGATED ?= 0
.PHONY: family-report
family-report: $(FLOW)/$(FAMILY_STAGE).odb
	FAMILY_DB=$< FAMILY_REPORT=$(REPORTS)/$(FAMILY_STAGE)_families.txt FAMILY_PROPAGATED=$(FAMILY_PROPAGATED) \
	THREADS=$(THREADS) taskset -c $(CPUS) $(call pnr_run,$(THREADS),$(LOGS)/$(FAMILY_STAGE)_families.log,flow/family_report.tcl)

clean_flow:
	rm -rf $(FLOW)

# simulation, models and the rest, from their owners
-include mk/*.mk
