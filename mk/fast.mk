# Release 1.2, the 1.2 GHz speed grade: release 1.1's RTL synthesized and laid out again at
# 833 ps in release 1.1's footprint, by the release's own stages in a folder of its own.

FAST          := build/fast
FAST_FLOW     := $(FAST)/flow
FAST_VIEWS    := $(FAST)/views
FAST_CHECKS   := $(FAST)/checks
FAST_DESIGN   := grades/fast/design.json
FAST_SDC_FUNC := constraints/apolda_sic_fast.func.sdc
# Named on the command line, since the release's own list reaches the inner make through the
# environment.
FAST_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FAST_DESIGN)"))["files"]))')

# The trunk is planned from release 1.0's measured trials: the port buffer and root mux at their
# measured 19.6 and 40.4 ps, the north arm from the root, the upper-leg gates without pads, and the
# balance aimed 5 ps short of the solver tree's mean. The solver gate hangs on the north arm's last
# buffer and the bottom leg is planned at 165 ps, which brought the latest sink from 309.9 to
# 297.8 ps (runs/fast_closure.rst). The pins are those of release 1.1's hand-off LEF.
FAST_SETTINGS  = FLOW=$(FAST_FLOW) DESIGN_JSON=$(FAST_DESIGN) RTL_FILES="$(FAST_RTL_FILES)" SDC_FUNC=$(FAST_SDC_FUNC) \
                 FLOORPLAN_PINS_LEF=views/hangover/apolda_sic.lef \
                 TRUNK_ROOT_PS=60.0 TRUNK_NORTH_FROM=root TRUNK_UPPER_PADS=0 TRUNK_SOLVER_HOP=wire TRUNK_GATE_TARGET_PS=165 \
                 CTS_BALANCE_SHORT_PS=5

.PHONY: fast-views fast-checks fast-signoff fast-lef-compare fast-lef-compare-fails

# any layout stage of the grade, for example make fast-global_place or make fast-final
fast-%: eco-source
	$(MAKE) --no-print-directory $(FAST_SETTINGS) $*

FAST_KEEP := $(addprefix -o ,$(FAST_FLOW)/final.odb $(FAST_FLOW)/final.gds $(FAST_FLOW)/final.v $(FAST_FLOW)/trunk_routed.csv)

fast-views: fast-final
	$(MAKE) --no-print-directory $(FAST_SETTINGS) views VIEWS=$(FAST_VIEWS) $(FAST_KEEP)

# the project's checks on the grade's layout: scan shift through every chain, reset state, clock
# targets, SLVT share, floorplan and scan targets held to release 1.1's outline, the LEF read back
# and compared with release 1.1's. The views are made first with -k, so that a miss in their port
# comparison is reported and the checks still run.
fast-checks: fast-final
	status=0; \
	$(MAKE) --no-print-directory -k fast-views || status=1; \
	$(MAKE) --no-print-directory checks $(FAST_SETTINGS) CHECK_FLOW=$(FAST_FLOW) CHECKS_DIR=$(FAST_CHECKS) $(FAST_KEEP) || status=1; \
	$(MAKE) --no-print-directory floorplan-check FLOORPLAN_CHECK_DEF=$(FAST_FLOW)/final.def \
	    FLOORPLAN_CHECK_CHAINS=$(FAST_FLOW)/scan_chains.txt FLOORPLAN_CHECK_OUTLINE=$(ECO_FLOW)/final.def || status=1; \
	$(MAKE) --no-print-directory lef-check LEF_CHECK_LEF=$(FAST_VIEWS)/apolda_sic.lef LEF_CHECK_DIR=$(FAST_CHECKS)/lef_notch \
	    $(FAST_SETTINGS) VIEWS=$(FAST_VIEWS) $(FAST_KEEP) || status=1; \
	$(MAKE) --no-print-directory fast-lef-compare fast-lef-compare-fails || status=1; \
	exit $$status

# The grade takes release 1.1's slot, so its LEF abstract, supply straps included, must equal
# release 1.1's byte for byte.
FAST_LEF_REFERENCE := views/hangover/apolda_sic.lef
fast-lef-compare:
	cmp $(FAST_VIEWS)/apolda_sic.lef $(FAST_LEF_REFERENCE)
	@echo "$(FAST_VIEWS)/apolda_sic.lef equals $(FAST_LEF_REFERENCE) byte for byte"

# a copy with the first VDD strap moved by 0.1 um
fast-lef-compare-fails:
	@mkdir -p $(FAST_CHECKS)/lef_compare/view
	awk '/^  PIN VDD$$/ { vdd = 1 } vdd && !moved && $$1 == "RECT" { $$2 = sprintf("%.3f", $$2 + 0.1); $$4 = sprintf("%.3f", $$4 + 0.1); moved = 1; $$0 = "        " $$0 } { print }' \
	    $(FAST_LEF_REFERENCE) > $(FAST_CHECKS)/lef_compare/view/apolda_sic.lef
	test $$(diff $(FAST_LEF_REFERENCE) $(FAST_CHECKS)/lef_compare/view/apolda_sic.lef | grep -c '^>') -eq 1
	! $(MAKE) --no-print-directory fast-lef-compare FAST_VIEWS=$(FAST_CHECKS)/lef_compare/view
	@echo "the LEF comparison failed on a moved VDD strap, as it should"

# the whole sign-off of the grade, then its project checks
fast-signoff: fast-final
	status=0; \
	$(MAKE) --no-print-directory -k fast-views || status=1; \
	signoff run signoff/$(DESIGN)_fast.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory fast-checks || status=1; \
	exit $$status
