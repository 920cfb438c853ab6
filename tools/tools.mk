# Synthesis and layout tools

ifndef TOOLS_MK_INCLUDED
TOOLS_MK_INCLUDED := 1

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Synthesis: gatesyn runs tools/synth.tcl on the variables it is given
SYNTH_EXE ?= gatesyn
SYNTH_CMD = $(SYNTH_EXE) $(TOOLS_DIR)/synth.tcl

# Layout: the OpenROAD flow scripts, run on laypnr
# Global placement first sources laypnr's price of clock power
# (tools/place_power.tcl).
PNR_EXE ?= /usr/local/bin/laypnr
FLOW_TOOL_VARS = OPENROAD_EXE=$(PNR_EXE) PNR_TOOL=laypnr PRE_GLOBAL_PLACE_TCL=$(TOOLS_DIR)/place_power.tcl \
  ECO_HOLD_ARGS=$(ECO_HOLD_REPAIR_ARGS)

# Netlist change on a loaded layout, for the ECO stage
ECO_UPDATE_TCL = $(TOOLS_DIR)/eco_update.tcl

# Hold repair after routing, in the ECO stage and at the end of the flow
# laypnr pads ends that meet the hold margin narrowly, which added 21 hold
# buffers to release 1.1's layout with its own netlist, and 482 to the new
# implementation of release 1.4's RTL, whose worst end then missed the margin
# by 58 ps (run f13). Both repairs mend only the ends that miss the margin.
ECO_HOLD_REPAIR_ARGS = -hold_missed_only

# Layout sessions of the project's own scripts
PNR_CMD = $(PNR_EXE) -exit -no_init -threads 8
PNR_CMD_SMALL = $(PNR_EXE) -exit -no_init -threads 4

endif
