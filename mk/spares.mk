# Release 1.3: the speed grade laid out again with spare cells, from the grade's own synthesized
# netlist, with its constraints, footprint and trunk plan, in a folder of its own.

SPARES        := build/spares
SPARES_FLOW   := $(SPARES)/flow
SPARES_VIEWS  := $(SPARES)/views
SPARES_CHECKS := $(SPARES)/checks

# The grade's settings, then this release's folder, netlist source and spares. A later FLOW on
# the command line wins over the grade's.
SPARES_SETTINGS = $(FAST_SETTINGS) FLOW=$(SPARES_FLOW) SYNTH_FROM=$(FAST_FLOW) SPARE_CELLS=1

.PHONY: spares-views spares-checks spares-signoff spares-lef-compare spares-lef-compare-fails spares-picture

# any layout stage, for example make spares-detail_place or make spares-final
spares-%: eco-source
	$(MAKE) --no-print-directory $(FAST_SETTINGS) synth
	$(MAKE) --no-print-directory $(SPARES_SETTINGS) $*

SPARES_KEEP := $(addprefix -o ,$(SPARES_FLOW)/final.odb $(SPARES_FLOW)/final.gds $(SPARES_FLOW)/final.v $(SPARES_FLOW)/trunk_routed.csv)

spares-views: spares-final
	$(MAKE) --no-print-directory $(SPARES_SETTINGS) views VIEWS=$(SPARES_VIEWS) $(SPARES_KEEP)

# The grade's project checks on this layout, its floorplan and scan targets held to release 1.2's
# outline, the spare check on the routed layout against the placed one, and the LEF against
# release 1.2's.
spares-checks: spares-final
	status=0; \
	$(MAKE) --no-print-directory -k spares-views || status=1; \
	$(MAKE) --no-print-directory checks $(SPARES_SETTINGS) CHECK_FLOW=$(SPARES_FLOW) CHECKS_DIR=$(SPARES_CHECKS) $(SPARES_KEEP) || status=1; \
	$(MAKE) --no-print-directory floorplan-check FLOORPLAN_CHECK_DEF=$(SPARES_FLOW)/final.def \
	    FLOORPLAN_CHECK_CHAINS=$(SPARES_FLOW)/scan_chains.txt FLOORPLAN_CHECK_OUTLINE=$(FAST_FLOW)/final.def || status=1; \
	$(MAKE) --no-print-directory spare-check spare-check-fails || status=1; \
	$(MAKE) --no-print-directory lef-check LEF_CHECK_LEF=$(SPARES_VIEWS)/apolda_sic.lef LEF_CHECK_DIR=$(SPARES_CHECKS)/lef_notch \
	    $(SPARES_SETTINGS) VIEWS=$(SPARES_VIEWS) $(SPARES_KEEP) || status=1; \
	$(MAKE) --no-print-directory spares-lef-compare spares-lef-compare-fails || status=1; \
	exit $$status

# The spares take release 1.2's slot, so the LEF must equal the grade's byte for byte.
spares-lef-compare:
	$(MAKE) --no-print-directory fast-lef-compare FAST_VIEWS=$(SPARES_VIEWS) FAST_LEF_REFERENCE=views/fast/apolda_sic.lef

spares-lef-compare-fails:
	$(MAKE) --no-print-directory fast-lef-compare-fails FAST_CHECKS=$(SPARES_CHECKS) FAST_LEF_REFERENCE=views/fast/apolda_sic.lef

# the whole sign-off of this release, then its project checks
spares-signoff: spares-final
	status=0; \
	$(MAKE) --no-print-directory -k spares-views || status=1; \
	signoff run signoff/$(DESIGN)_spares.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory spares-checks || status=1; \
	exit $$status

# the README's picture of this release
spares-picture: spares-final
	PICTURE_DEF=$(SPARES_FLOW)/final.def PICTURE_OUT=runs/routed_1_3.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/picture_release.tcl > $(SPARES)/picture.log 2>&1
