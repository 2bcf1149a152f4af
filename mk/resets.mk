# Release 1.5, the repair of release 1.4's resets: the APB response at presetn, the reset terms in
# the load enables of registers that the reset does not clear, and the presetn bound at the
# core-side synchronizer. The patch in eco/resets/ is applied to a copy of release 1.4's patched
# sources; the copy is synthesized and laid out again with spare cells, by the speed grade's
# stages and settings, with its own constraints, in release 1.4's slot (ports, pins, pin order,
# outline and M9 supply straps).

RESETS         := build/resets
RESETS_SRC     := $(RESETS)/src
RESETS_DESIGN  := eco/resets/design.json
RESETS_PATCHES := eco/resets/rtl.patch $(wildcard eco/resets/tb.patch)
RESETS_SDC_FUNC := constraints/apolda_sic_resets.func.sdc
RESETS_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(RESETS_DESIGN)"))["files"]))' 2>/dev/null)

.PHONY: resets-source

# patched copy of release 1.4's patched copy
$(RESETS)/src.sha256: FORCE
	$(call stamp,$(ECO_PATCHES) $(METAL_PATCHES) $(RESETS_PATCHES) $(wildcard rtl/*.sv) $(wildcard tb/*.sv),patch -p1)

$(RESETS_SRC)/.applied: $(RESETS)/src.sha256 $(METAL_SRC)/.applied
	rm -rf $(RESETS_SRC)
	mkdir -p $(RESETS_SRC)
	cp -r $(METAL_SRC)/rtl $(METAL_SRC)/tb $(RESETS_SRC)/
	for file in $(RESETS_PATCHES); do patch -d $(RESETS_SRC) -p1 --no-backup-if-mismatch --fuzz=0 < $$file || exit 1; done
	touch $@

resets-source: $(RESETS_SRC)/.applied

RESETS_FLOW   := $(RESETS)/flow
RESETS_VIEWS  := $(RESETS)/views
RESETS_CHECKS := $(RESETS)/checks
# release 1.4's layout, whose slot this release takes
RESETS_BASE   := build/metal/flow

# The grade's trunk and balance settings, this release's sources and constraints, spare cells,
# and the pins of release 1.4's hand-off LEF. A later setting on the command line wins over the
# grade's.
RESETS_SETTINGS = $(FAST_SETTINGS) FLOW=$(RESETS_FLOW) DESIGN_JSON=$(RESETS_DESIGN) RTL_FILES="$(RESETS_RTL_FILES)" \
                  SDC_FUNC=$(RESETS_SDC_FUNC) SPARE_CELLS=1 FLOORPLAN_PINS_LEF=views/metal/apolda_sic.lef

.PHONY: resets-views resets-checks resets-signoff resets-lef-compare resets-lef-compare-fails resets-picture

# any layout stage, for example make resets-detail_place or make resets-final
resets-%: resets-source
	$(MAKE) --no-print-directory $(RESETS_SETTINGS) $*

RESETS_KEEP := $(addprefix -o ,$(RESETS_FLOW)/final.odb $(RESETS_FLOW)/final.gds $(RESETS_FLOW)/final.v $(RESETS_FLOW)/trunk_routed.csv)

resets-views: resets-final
	$(MAKE) --no-print-directory $(RESETS_SETTINGS) views VIEWS=$(RESETS_VIEWS) $(RESETS_KEEP)

# The project's checks as on release 1.3, on this layout: scan shift, reset state, clock targets,
# SLVT share and scan capture on this release's RTL, the floorplan and scan targets held to
# release 1.4's outline, the spare check on the routed layout against the placed one, the LEF
# read back and compared with release 1.4's, and the reset reach check on this release's RTL.
resets-checks: resets-final
	status=0; \
	$(MAKE) --no-print-directory -k resets-views || status=1; \
	$(MAKE) --no-print-directory checks $(RESETS_SETTINGS) CHECK_FLOW=$(RESETS_FLOW) CHECKS_DIR=$(RESETS_CHECKS) \
	    SIM_DESIGN=$(RESETS_DESIGN) $(RESETS_KEEP) || status=1; \
	$(MAKE) --no-print-directory floorplan-check FLOORPLAN_CHECK_DEF=$(RESETS_FLOW)/final.def \
	    FLOORPLAN_CHECK_CHAINS=$(RESETS_FLOW)/scan_chains.txt FLOORPLAN_CHECK_OUTLINE=$(RESETS_BASE)/final.def || status=1; \
	$(MAKE) --no-print-directory spare-check SPARE_FLOW=$(RESETS_FLOW) SPARE_CHECK_DIR=$(RESETS_CHECKS)/spare_check || status=1; \
	$(MAKE) --no-print-directory lef-check LEF_CHECK_LEF=$(RESETS_VIEWS)/apolda_sic.lef LEF_CHECK_DIR=$(RESETS_CHECKS)/lef_notch \
	    $(RESETS_SETTINGS) VIEWS=$(RESETS_VIEWS) $(RESETS_KEEP) || status=1; \
	$(MAKE) --no-print-directory resets-lef-compare resets-lef-compare-fails || status=1; \
	$(MAKE) --no-print-directory reset-reach reset-reach-fails || status=1; \
	exit $$status

# The release takes release 1.4's slot, so its LEF must equal release 1.4's byte for byte.
resets-lef-compare:
	$(MAKE) --no-print-directory fast-lef-compare FAST_VIEWS=$(RESETS_VIEWS) FAST_LEF_REFERENCE=views/metal/apolda_sic.lef

resets-lef-compare-fails:
	$(MAKE) --no-print-directory fast-lef-compare-fails FAST_CHECKS=$(RESETS_CHECKS) FAST_LEF_REFERENCE=views/metal/apolda_sic.lef

# the whole sign-off of this release, then its project checks; release 1.4's final DEF is the
# start that the frozen table compares with
resets-signoff: resets-final metal-final
	status=0; \
	$(MAKE) --no-print-directory -k resets-views || status=1; \
	signoff run signoff/$(DESIGN)_resets.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory resets-checks || status=1; \
	exit $$status

# the README's picture of this release
resets-picture: resets-final
	PICTURE_DEF=$(RESETS_FLOW)/final.def PICTURE_OUT=runs/routed_1_5.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/picture_release.tcl > $(RESETS)/picture.log 2>&1
