# Hand-off views of the routed block for chip integration, and the check of its LEF against the L outline

VIEWS      ?= build/views
VIEWS_WORK := $(VIEWS)/work
VIEWS_LOGS := $(VIEWS)/logs
VIEW_MODES := func shift
VIEW_CORNERS := ss ff

# files the constraints source, copied beside them
SDC_SOURCED := $(sort $(shell sed -n 's/^[[:space:]]*source[[:space:]]\{1,\}\([^[:space:];]*\).*/\1/p' $(SDC_FUNC) $(SDC_SHIFT)))

view_libs = $(if $(filter ss,$(1)),$(SS_LIBS),$(FF_LIBS)) $(MACRO_LIBS)

VIEW_FILES := $(VIEWS)/apolda_sic.gds $(VIEWS)/apolda_sic.v $(VIEWS)/apolda_sic.lef \
              $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/apolda_sic_$(corner).spef) \
              $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/apolda_sic_$(mode)_$(corner).lib)) \
              $(VIEWS)/$(notdir $(SDC_FUNC)) $(VIEWS)/$(notdir $(SDC_SHIFT)) \
              $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN).$(mode).resolved.sdc) \
              $(VIEWS)/port_slacks.csv $(VIEWS)/trunk_routed.csv

.PHONY: views lef-check lef-check-fails
.SECONDARY: $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/$(mode)_$(corner).raw.lib $(VIEWS_WORK)/$(mode)_$(corner).figures)) \
            $(foreach mode,$(VIEW_MODES),$(VIEWS_WORK)/$(mode).model.sdc) \
            $(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/flat_$(corner).csv $(VIEWS_WORK)/model_$(corner).csv)
views: $(VIEW_FILES)

VIEWS_INPUTS = $(FLOW)/final.odb $(FLOW)/final.gds $(FLOW)/final.v $(FLOW)/trunk_routed.csv $(SDC_FUNC) $(SDC_SHIFT) $(SDC_SOURCED) flow/common.tcl \
               flow/views.tcl flow/views_timing.tcl flow/views_slacks.tcl flow/views_lef.py flow/views_liberty.py \
               flow/views_ports.py mk/views.mk tools/tools.mk
$(VIEWS)/views.sha256: $(FLOW)/final.odb $(FLOW)/final.gds FORCE
	$(call stamp,$(VIEWS_INPUTS),$(PNR_VERSION) $(SS_LIBS) $(FF_LIBS) $(MACRO_LIBS))

# copies: the layout that sign-off judged, its netlist and the constraints as written, which
# source the sign-off command's budget helper
$(VIEWS)/apolda_sic.gds: $(VIEWS)/views.sha256
	cp $(FLOW)/final.gds $@

$(VIEWS)/apolda_sic.v: $(VIEWS)/views.sha256
	cp $(FLOW)/final.v $@

# gate latencies of the trunk, planned and routed at SS and FF, with insertion and skew
$(VIEWS)/trunk_routed.csv: $(VIEWS)/views.sha256
	cp $(FLOW)/trunk_routed.csv $@

$(VIEWS)/%.sdc: constraints/%.sdc $(VIEWS)/views.sha256
	cp $< $@

# The constraints with their budgets resolved to pins, written by the slow sessions below
# without the port drivers, as the models take them.
$(VIEWS)/$(DESIGN).%.resolved.sdc: $(VIEWS_WORK)/%_ss.raw.lib
	@test -f $@

# LEF abstract, with the notch cut out of its obstructions
$(VIEWS)/apolda_sic.lef $(VIEWS_WORK)/outline.txt &: $(VIEWS)/views.sha256
	@mkdir -p $(VIEWS_WORK) $(VIEWS_LOGS)
	@echo "views: LEF abstract, log $(VIEWS_LOGS)/lef.log"
	@VIEWS_WORK=$(VIEWS_WORK) THREADS=$(THREADS) taskset -c $(CPUS) \
		$(call pnr_run,$(THREADS),$(VIEWS_LOGS)/lef.log,flow/views.tcl) > /dev/null \
		|| { tail -20 $(VIEWS_LOGS)/lef.log; exit 1; }
	python3 flow/views_lef.py $(VIEWS_WORK)/apolda_sic.abstract.lef $(VIEWS)/apolda_sic.lef --outline $(VIEWS_WORK)/outline.txt

# The models are written without the port drivers, which write_timing_model would add into every arc.
$(VIEWS_WORK)/%.model.sdc: constraints/$(DESIGN).%.sdc $(VIEWS)/views.sha256
	@mkdir -p $(@D)
	@! grep -q '^[[:space:]]*set_driving_cell.*\\$$' $< || { echo "$<: a set_driving_cell line goes on to the next"; exit 1; }
	sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' $< > $@

# Extraction and the functional model at one corner a session. The shift model and the flat
# port slacks read the SPEF written here.
$(VIEWS)/apolda_sic_%.spef $(VIEWS_WORK)/func_%.raw.lib $(VIEWS_WORK)/func_%.figures: $(VIEWS_WORK)/func.model.sdc $(VIEWS)/views.sha256
	@mkdir -p $(VIEWS_WORK) $(VIEWS_LOGS)
	@echo "views: extraction and func model at $*, log $(VIEWS_LOGS)/func_$*.log"
	@VIEW_MODE=func VIEW_CORNER=$* VIEW_LIBS="$(call view_libs,$*)" VIEW_SDC=$< VIEW_EXTRACT=1 \
	VIEW_SPEF=$(VIEWS)/apolda_sic_$*.spef VIEW_MODEL=$(VIEWS_WORK)/func_$*.raw.lib VIEW_FIGURES=$(VIEWS_WORK)/func_$*.figures \
	VIEW_SDC_OUT=$(if $(filter ss,$*),$(VIEWS)/$(DESIGN).func.resolved.sdc) \
	THREADS=$(THREADS) taskset -c $(CPUS) $(call pnr_run,$(THREADS),$(VIEWS_LOGS)/func_$*.log,flow/views_timing.tcl) > /dev/null \
		|| { tail -20 $(VIEWS_LOGS)/func_$*.log; exit 1; }

$(VIEWS_WORK)/shift_%.raw.lib $(VIEWS_WORK)/shift_%.figures: $(VIEWS_WORK)/shift.model.sdc $(VIEWS)/apolda_sic_%.spef
	@echo "views: shift model at $*, log $(VIEWS_LOGS)/shift_$*.log"
	@VIEW_MODE=shift VIEW_CORNER=$* VIEW_LIBS="$(call view_libs,$*)" VIEW_SDC=$< VIEW_EXTRACT=0 \
	VIEW_SPEF=$(VIEWS)/apolda_sic_$*.spef VIEW_MODEL=$(VIEWS_WORK)/shift_$*.raw.lib VIEW_FIGURES=$(VIEWS_WORK)/shift_$*.figures \
	VIEW_SDC_OUT=$(if $(filter ss,$*),$(VIEWS)/$(DESIGN).shift.resolved.sdc) \
	THREADS=$(THREADS) taskset -c $(CPUS) $(call pnr_run,$(THREADS),$(VIEWS_LOGS)/shift_$*.log,flow/views_timing.tcl) > /dev/null \
		|| { tail -20 $(VIEWS_LOGS)/shift_$*.log; exit 1; }

$(VIEWS)/apolda_sic_%.lib: $(VIEWS_WORK)/%.raw.lib $(VIEWS_WORK)/%.figures $(VIEWS_WORK)/outline.txt
	python3 flow/views_liberty.py $< $@ --outline $(VIEWS_WORK)/outline.txt --figures $(VIEWS_WORK)/$*.figures

# Port slacks of the flat block and of its functional model in a wrapper, both under the
# functional constraints as written, drivers included.
$(VIEWS_WORK)/wrapper.v: $(VIEWS)/views.sha256
	@mkdir -p $(@D)
	python3 flow/views_ports.py wrapper $(FLOW)/final.v --module $(TOP) --out $@

$(VIEWS_WORK)/flat_%.csv: $(VIEWS)/apolda_sic_%.spef
	@echo "views: port slacks of the routed block at $*, log $(VIEWS_LOGS)/flat_$*.log"
	@VIEW_TOP=flat VIEW_LIBS="$(call view_libs,$*)" VIEW_SDC=$(SDC_FUNC) VIEW_SPEF=$< VIEW_SLACKS=$@ \
	THREADS=$(THREADS) taskset -c $(CPUS) $(call pnr_run,$(THREADS),$(VIEWS_LOGS)/flat_$*.log,flow/views_slacks.tcl) > /dev/null \
		|| { tail -20 $(VIEWS_LOGS)/flat_$*.log; exit 1; }

$(VIEWS_WORK)/model_%.csv: $(VIEWS)/apolda_sic_func_%.lib $(VIEWS)/apolda_sic.lef $(VIEWS_WORK)/wrapper.v
	@echo "views: port slacks of the func model at $*, log $(VIEWS_LOGS)/model_$*.log"
	@VIEW_TOP=model VIEW_LIBS="$(call view_libs,$*)" VIEW_SDC=$(SDC_FUNC) VIEW_MODEL=$< VIEW_LEF=$(VIEWS)/apolda_sic.lef \
	VIEW_WRAPPER=$(VIEWS_WORK)/wrapper.v VIEW_SLACKS=$@ \
	THREADS=$(THREADS) taskset -c $(CPUS) $(call pnr_run,$(THREADS),$(VIEWS_LOGS)/model_$*.log,flow/views_slacks.tcl) > /dev/null \
		|| { tail -20 $(VIEWS_LOGS)/model_$*.log; exit 1; }

$(VIEWS)/port_slacks.csv: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/flat_$(corner).csv $(VIEWS_WORK)/model_$(corner).csv)
	python3 flow/views_ports.py table $(foreach corner,$(VIEW_CORNERS),--corner $(corner) $(VIEWS_WORK)/flat_$(corner).csv $(VIEWS_WORK)/model_$(corner).csv) \
		--out $@ --summary $(VIEWS)/port_slacks.txt

# The block LEF read back under a small top: a cell in the notch is legal, one in the L is caught.
LEF_CHECK_DIR ?= $(CHECKS_DIR)/lef_notch
LEF_CHECK_LEF ?= $(VIEWS)/apolda_sic.lef
LEF_CHECK_RUN ?= views

lef-check: $(if $(filter $(VIEWS)/apolda_sic.lef,$(LEF_CHECK_LEF)),$(VIEWS)/apolda_sic.lef)
	@test -f $(LEF_CHECK_LEF) || { echo "lef-check: no LEF at $(LEF_CHECK_LEF)"; exit 1; }
	@mkdir -p $(LEF_CHECK_DIR)/$(LEF_CHECK_RUN)
	BLOCK_LEF=$(LEF_CHECK_LEF) BLOCK_CELL=$(TOP) PROBE_CELL=BUFx2_ASAP7_75t_L RECEIVE_PIN=rx_tvalid CHECK_DIR=$(LEF_CHECK_DIR)/$(LEF_CHECK_RUN) \
		taskset -c $(CHECK_CPUS) openroad -no_init -no_splash -threads 1 -exit checks/lef_notch.tcl \
		> $(LEF_CHECK_DIR)/$(LEF_CHECK_RUN)/check.log 2>&1; \
		status=$$?; grep '^lef_notch' $(LEF_CHECK_DIR)/$(LEF_CHECK_RUN)/check.log; \
		grep -q '^lef_notch: PASS' $(LEF_CHECK_DIR)/$(LEF_CHECK_RUN)/check.log && test $$status -eq 0

# Three bad copies of the block LEF: one with an M1 obstruction over the whole bounding box, notch
# included, one with no obstruction at all, and one whose M5 obstruction covers the receive pins.
lef-check-fails: $(VIEWS)/apolda_sic.lef
	@mkdir -p $(LEF_CHECK_DIR)/full_rect $(LEF_CHECK_DIR)/no_obs $(LEF_CHECK_DIR)/covered_pins
	awk '/^  SIZE / { width = $$2; height = $$4 } { print } \
		/^  OBS$$/ { print "    LAYER M1 ;"; print "     RECT  0 0 " width " " height " ;" }' \
		$< > $(LEF_CHECK_DIR)/full_rect/apolda_sic.lef
	! $(MAKE) --no-print-directory lef-check LEF_CHECK_RUN=full_rect LEF_CHECK_LEF=$(LEF_CHECK_DIR)/full_rect/apolda_sic.lef
	grep -q '^lef_notch fault: OBS on M1 reaches into the notch: 0.000 0.000 ' $(LEF_CHECK_DIR)/full_rect/check.log
	grep -q '^lef_notch fault: a cell in the notch (notch centre at .*) overlaps OBS on M1' $(LEF_CHECK_DIR)/full_rect/check.log
	awk '/^  OBS$$/ { skip = 1 } !skip { print } skip && /^  END$$/ { skip = 0 }' $< > $(LEF_CHECK_DIR)/no_obs/apolda_sic.lef
	! $(MAKE) --no-print-directory lef-check LEF_CHECK_RUN=no_obs LEF_CHECK_LEF=$(LEF_CHECK_DIR)/no_obs/apolda_sic.lef
	grep -q '^lef_notch fault: OBS on M1 leaves [0-9]* points of the L open' $(LEF_CHECK_DIR)/no_obs/check.log
	grep -q '^lef_notch fault: a cell in the L (L origin at 0.000 0.000 um) overlaps no obstruction of the block' $(LEF_CHECK_DIR)/no_obs/check.log
	awk '/^  SIZE / { width = $$2; height = $$4 } { print } \
		/^  OBS$$/ { print "    LAYER M5 ;"; print "     RECT  0 0 " width " " 0.4 * height " ;" }' \
		$< > $(LEF_CHECK_DIR)/covered_pins/apolda_sic.lef
	! $(MAKE) --no-print-directory lef-check LEF_CHECK_RUN=covered_pins LEF_CHECK_LEF=$(LEF_CHECK_DIR)/covered_pins/apolda_sic.lef
	grep -q '^lef_notch fault: no route from the notch to rx_tvalid' $(LEF_CHECK_DIR)/covered_pins/check.log
	@echo "the LEF notch check failed on all three bad copies, as it should"
