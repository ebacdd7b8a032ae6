# SYNTHESIS, LAYOUT, SIMULATION AND EQUIVALENCE TOOLS
GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)
POPPY ?= poppy
EQCHECK ?= eqcheck

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR ?= $(abspath $(TOOLS_DIR)/..)

# SYNTHESIS
# synth.tcl writes the flat netlist, and with the word units the cell counts of each unit
TAPS ?= 10
SYNTH_DIR ?= $(PROJECT_DIR)/build/synth
SYNTH_NETLIST ?= $(SYNTH_DIR)/pune_hre.v
DONT_USE_LIST ?= $(PROJECT_DIR)/build/flow/dont_use.txt
RTL_LIST ?= $(SYNTH_DIR)/rtl.f
SYNTH_CMD = SIGNOFF_MODE=func $(GATESYN) $(TOOLS_DIR)/synth.tcl $(RTL_LIST) $(DONT_USE_LIST) $(SYNTH_DIR) $(TAPS)

# LAYOUT
# The flow's OpenROAD scripts and our hooks run in the router, which takes OpenROAD's commands
export OPENROAD_EXE = $(LAYPNR)

# HAND-OFF MODELS
# The router's own timer settings, sourced by the model session ahead of write_timing_model
HANDOFF_MODEL_SETTINGS ?= $(TOOLS_DIR)/model_timing.tcl
