# Tools of the flow and their options, for the root Makefile.

# synthesis: gatesyn runs tools/synth.tcl, which reads its inputs from the environment
SYNTH         := gatesyn
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_EFFORT  ?= high
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)
synth_run      = $(SYNTH) $(SYNTH_SCRIPT)

# place and route: laypnr runs the stage scripts under flow/, which keep to OpenROAD commands
PNR           := laypnr
PNR_VERSION   := $(shell $(PNR) --version 2>/dev/null)
pnr_run        = $(PNR) -no_splash -exit -threads $(1) -log $(2) $(3)

# simulation and equivalence, for the targets under mk/
SIM           := poppy
EQUIV         := eqcheck

# rule files of the tools, brought in here so that the build names no tool outside tools/
include tools/eqcheck.mk tools/netlist_sim.mk tools/rtl_sim.mk
# their targets are not the default goal: the Makefile's first target stays it
.DEFAULT_GOAL :=
