# Hand-off views of the routed block for chip integration, and the check of its LEF against the L outline

VIEWS      ?= build/views
VIEWS_WORK := $(VIEWS)/work
VIEWS_LOGS := $(VIEWS)/logs
VIEW_MODES := func shift
VIEW_CORNERS := ss ff
VIEW_RUNS    := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))

# files the constraints source, copied beside them
SDC_SOURCED := $(sort $(shell sed -n 's/^[[:space:]]*source[[:space:]]\{1,\}\([^[:space:];]*\).*/\1/p' $(SDC_FUNC) $(SDC_SHIFT)))

view_libs = $(if $(filter ss,$(1)),$(SS_LIBS),$(FF_LIBS)) $(MACRO_LIBS)

VIEW_FILES := $(VIEWS)/apolda_sic.gds $(VIEWS)/apolda_sic.v $(VIEWS)/apolda_sic.lef \
              $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/apolda_sic_$(corner).spef) \
              $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/apolda_sic_$(mode)_$(corner).lib)) \
              $(VIEWS)/$(notdir $(SDC_FUNC)) $(VIEWS)/$(notdir $(SDC_SHIFT)) \
              $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN).$(mode).resolved.sdc) \
              $(foreach run,$(VIEW_RUNS),$(VIEWS)/apolda_sic_$(run).sdc) \
              $(VIEWS)/port_slacks.csv $(VIEWS)/trunk_routed.csv

.PHONY: views lef-check lef-check-fails port-check-fails
.SECONDARY: $(foreach run,$(VIEW_RUNS),$(VIEWS_WORK)/$(run).raw.lib $(VIEWS_WORK)/$(run).figures $(VIEWS_WORK)/$(run).resolved.sdc) \
            $(foreach mode,$(VIEW_MODES),$(VIEWS_WORK)/$(mode).model.sdc) \
            $(foreach run,$(VIEW_RUNS),$(foreach kind,written flat model,$(VIEWS_WORK)/$(kind)_$(run).csv) \
                $(VIEWS_WORK)/written_$(run).means $(VIEWS_WORK)/written_$(run).sdc)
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

# The constraints with their budgets resolved to the registers' pins, as the slow sessions below
# hold them without the port drivers, for timing the routed netlist with its SPEF.
$(VIEWS)/$(DESIGN).%.resolved.sdc: $(VIEWS_WORK)/%_ss.resolved.sdc
	cp $< $@

# LEF abstract, with the notch cut out of its obstructions
$(VIEWS)/apolda_sic.lef $(VIEWS_WORK)/outline.txt &: $(VIEWS)/views.sha256
	@mkdir -p $(VIEWS_WORK) $(VIEWS_LOGS)
	@echo "views: LEF abstract, log $(VIEWS_LOGS)/lef.log"
	@VIEWS_WORK=$(VIEWS_WORK) THREADS=$(THREADS) taskset -c $(CPUS) \
		$(call pnr_run,$(THREADS),$(VIEWS_LOGS)/lef.log,flow/views.tcl) > /dev/null \
		|| { tail -20 $(VIEWS_LOGS)/lef.log; exit 1; }
	python3 flow/views_lef.py $(VIEWS_WORK)/apolda_sic.abstract.lef $(VIEWS)/apolda_sic.lef --outline $(VIEWS_WORK)/outline.txt

# The models are written without the port drivers, which write_timing_model would add into every arc.
# Each mode's constraints are those of the design being viewed (a grade sets its own SDC_FUNC).
view_sdc = $(if $(filter func,$(1)),$(SDC_FUNC),$(SDC_SHIFT))
$(VIEWS_WORK)/func.model.sdc $(VIEWS_WORK)/shift.model.sdc: $(VIEWS_WORK)/%.model.sdc: $(VIEWS)/views.sha256
	@mkdir -p $(@D)
	@! grep -q '^[[:space:]]*set_driving_cell.*\\$$' $(call view_sdc,$*) || { echo "$(call view_sdc,$*): a set_driving_cell line goes on to the next"; exit 1; }
	sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' $(call view_sdc,$*) > $@

# Extraction and the functional model at one corner a session. The shift model and the flat
# port slacks read the SPEF written here.
$(VIEWS)/apolda_sic_%.spef $(VIEWS_WORK)/func_%.raw.lib $(VIEWS_WORK)/func_%.figures $(VIEWS_WORK)/func_%.resolved.sdc: $(VIEWS_WORK)/func.model.sdc $(VIEWS)/views.sha256
	@mkdir -p $(VIEWS_WORK) $(VIEWS_LOGS)
	@echo "views: extraction and func model at $*, log $(VIEWS_LOGS)/func_$*.log"
	@VIEW_MODE=func VIEW_CORNER=$* VIEW_LIBS="$(call view_libs,$*)" VIEW_SDC=$< VIEW_EXTRACT=1 \
	VIEW_SPEF=$(VIEWS)/apolda_sic_$*.spef VIEW_MODEL=$(VIEWS_WORK)/func_$*.raw.lib VIEW_FIGURES=$(VIEWS_WORK)/func_$*.figures \
	VIEW_SDC_OUT=$(VIEWS_WORK)/func_$*.resolved.sdc \
	THREADS=$(THREADS) taskset -c $(CPUS) $(call pnr_run,$(THREADS),$(VIEWS_LOGS)/func_$*.log,flow/views_timing.tcl) > /dev/null \
		|| { tail -20 $(VIEWS_LOGS)/func_$*.log; exit 1; }

$(VIEWS_WORK)/shift_%.raw.lib $(VIEWS_WORK)/shift_%.figures $(VIEWS_WORK)/shift_%.resolved.sdc: $(VIEWS_WORK)/shift.model.sdc $(VIEWS)/apolda_sic_%.spef
	@echo "views: shift model at $*, log $(VIEWS_LOGS)/shift_$*.log"
	@VIEW_MODE=shift VIEW_CORNER=$* VIEW_LIBS="$(call view_libs,$*)" VIEW_SDC=$< VIEW_EXTRACT=0 \
	VIEW_SPEF=$(VIEWS)/apolda_sic_$*.spef VIEW_MODEL=$(VIEWS_WORK)/shift_$*.raw.lib VIEW_FIGURES=$(VIEWS_WORK)/shift_$*.figures \
	VIEW_SDC_OUT=$(VIEWS_WORK)/shift_$*.resolved.sdc \
	THREADS=$(THREADS) taskset -c $(CPUS) $(call pnr_run,$(THREADS),$(VIEWS_LOGS)/shift_$*.log,flow/views_timing.tcl) > /dev/null \
		|| { tail -20 $(VIEWS_LOGS)/shift_$*.log; exit 1; }

$(VIEWS)/apolda_sic_%.lib: $(VIEWS_WORK)/%.raw.lib $(VIEWS_WORK)/%.figures $(VIEWS_WORK)/outline.txt
	python3 flow/views_liberty.py $< $@ --outline $(VIEWS_WORK)/outline.txt --figures $(VIEWS_WORK)/$*.figures

# Port slacks in each mode at each corner. The flat block is timed twice: under its constraints as
# written, whose budgets hang on a reference register, and under the model's constraints, whose
# budgets count from the mean clock arrival that the first session measured. The model in a wrapper
# is timed under the model's constraints too, and must agree with the second flat figure. The model
# holds every input's setup with each output at its driver's capacitance limit and every hold with
# none, so the second flat session times the inputs at those loads.
$(VIEWS_WORK)/wrapper.v: $(VIEWS)/views.sha256
	@mkdir -p $(@D)
	python3 flow/views_ports.py wrapper $(FLOW)/final.v --module $(TOP) --out $@

define port_slack_runs
$(VIEWS_WORK)/written_$(1)_$(2).csv $(VIEWS_WORK)/written_$(1)_$(2).means $(VIEWS_WORK)/written_$(1)_$(2).sdc &: \
		$(call view_sdc,$(1)) $(VIEWS)/apolda_sic_$(2).spef
	@echo "views: port slacks of the routed block, $(1) constraints as written, at $(2), log $(VIEWS_LOGS)/written_$(1)_$(2).log"
	@VIEW_TOP=flat VIEW_LIBS="$(call view_libs,$(2))" VIEW_SDC=$(call view_sdc,$(1)) VIEW_SPEF=$(VIEWS)/apolda_sic_$(2).spef \
	VIEW_SLACKS=$(VIEWS_WORK)/written_$(1)_$(2).csv VIEW_MEANS=$(VIEWS_WORK)/written_$(1)_$(2).means \
	VIEW_SDC_OUT=$(VIEWS_WORK)/written_$(1)_$(2).sdc \
	THREADS=$(THREADS) taskset -c $(CPUS) $(call pnr_run,$(THREADS),$(VIEWS_LOGS)/written_$(1)_$(2).log,flow/views_slacks.tcl) > /dev/null \
		|| { tail -20 $(VIEWS_LOGS)/written_$(1)_$(2).log; exit 1; }

$(VIEWS)/apolda_sic_$(1)_$(2).sdc: $(VIEWS_WORK)/written_$(1)_$(2).sdc $(VIEWS_WORK)/written_$(1)_$(2).means
	python3 flow/views_ports.py budgets $(VIEWS_WORK)/written_$(1)_$(2).sdc --means $(VIEWS_WORK)/written_$(1)_$(2).means \
		--model apolda_sic_$(1)_$(2) --out $$@

$(VIEWS_WORK)/flat_$(1)_$(2).csv: $(VIEWS)/apolda_sic_$(1)_$(2).sdc $(VIEWS)/apolda_sic_$(2).spef
	@echo "views: port slacks of the routed block, $(1) model constraints, at $(2), log $(VIEWS_LOGS)/flat_$(1)_$(2).log"
	@VIEW_TOP=flat VIEW_LIBS="$(call view_libs,$(2))" VIEW_SDC=$(VIEWS)/apolda_sic_$(1)_$(2).sdc VIEW_SPEF=$(VIEWS)/apolda_sic_$(2).spef \
	VIEW_SLACKS=$$@ \
	THREADS=$(THREADS) taskset -c $(CPUS) $(call pnr_run,$(THREADS),$(VIEWS_LOGS)/flat_$(1)_$(2).log,flow/views_slacks.tcl) > /dev/null \
		|| { tail -20 $(VIEWS_LOGS)/flat_$(1)_$(2).log; exit 1; }

$(VIEWS_WORK)/model_$(1)_$(2).csv: $(VIEWS)/apolda_sic_$(1)_$(2).sdc $(VIEWS)/apolda_sic_$(1)_$(2).lib $(VIEWS)/apolda_sic.lef $(VIEWS_WORK)/wrapper.v
	@echo "views: port slacks of the $(1) model, $(1) model constraints, at $(2), log $(VIEWS_LOGS)/model_$(1)_$(2).log"
	@VIEW_TOP=model VIEW_LIBS="$(call view_libs,$(2))" VIEW_SDC=$(VIEWS)/apolda_sic_$(1)_$(2).sdc \
	VIEW_MODEL=$(VIEWS)/apolda_sic_$(1)_$(2).lib VIEW_LEF=$(VIEWS)/apolda_sic.lef VIEW_WRAPPER=$(VIEWS_WORK)/wrapper.v VIEW_SLACKS=$$@ \
	THREADS=$(THREADS) taskset -c $(CPUS) $(call pnr_run,$(THREADS),$(VIEWS_LOGS)/model_$(1)_$(2).log,flow/views_slacks.tcl) > /dev/null \
		|| { tail -20 $(VIEWS_LOGS)/model_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call port_slack_runs,$(mode),$(corner)))))

port_slack_inputs = $(foreach run,$(VIEW_RUNS),--run $(run) $(foreach kind,written flat model,$(1)/$(kind)_$(run).csv))

# Fails where the model and the flat block differ at a port by more than PORT_TOLERANCE ps.
PORT_TOLERANCE ?= 3
$(VIEWS)/port_slacks.csv: $(foreach run,$(VIEW_RUNS),$(foreach kind,written flat model,$(VIEWS_WORK)/$(kind)_$(run).csv))
	python3 flow/views_ports.py table $(call port_slack_inputs,$(VIEWS_WORK)) --tolerance $(PORT_TOLERANCE) \
		--out $@ --summary $(VIEWS)/port_slacks.txt

# The port comparison on two bad copies of the model's slacks: out_tdata[9] 10 ps late at SS in
# func, and presetn missing at FF in shift.
PORT_CHECK_DIR ?= $(CHECKS_DIR)/port_slacks
port-check-fails: $(VIEWS)/port_slacks.csv
	@mkdir -p $(PORT_CHECK_DIR)/work
	cp $(foreach run,$(VIEW_RUNS),$(foreach kind,written flat model,$(VIEWS_WORK)/$(kind)_$(run).csv)) $(PORT_CHECK_DIR)/work/
	awk -F, -v OFS=, '$$1 == "out_tdata[9]" && $$2 == "setup" { $$3 = sprintf("%.2f", $$3 - 10) } { print }' \
		$(VIEWS_WORK)/model_func_ss.csv > $(PORT_CHECK_DIR)/work/model_func_ss.csv
	grep -v '^presetn,' $(VIEWS_WORK)/model_shift_ff.csv > $(PORT_CHECK_DIR)/work/model_shift_ff.csv
	! python3 flow/views_ports.py table $(call port_slack_inputs,$(PORT_CHECK_DIR)/work) --tolerance $(PORT_TOLERANCE) \
		--out $(PORT_CHECK_DIR)/port_slacks.csv --summary $(PORT_CHECK_DIR)/port_slacks.txt > $(PORT_CHECK_DIR)/check.log 2>&1
	grep -q '^port_slacks fault: out_tdata\[9\] func ss setup: model [-0-9.]* ps, flat [-0-9.]* ps, -[0-9.]* ps apart' $(PORT_CHECK_DIR)/check.log
	grep -q '^port_slacks fault: presetn shift ff setup: the flat block has a slack and the model none' $(PORT_CHECK_DIR)/check.log
	@echo "the port comparison failed on both bad copies, as it should"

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
