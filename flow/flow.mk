# Synthesis and layout targets

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(FLOW_DIR)/design.mk
include $(PROJECT_DIR)/tools/tools.mk

FLOW_VARIANT ?= base
FLOW_WORK = $(PROJECT_DIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/$(PLATFORM)/$(DESIGN_NAME)/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/$(PLATFORM)/$(DESIGN_NAME)/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/$(PLATFORM)/$(DESIGN_NAME)/$(FLOW_VARIANT)

# Call of the flow
# The netlist and constraints of synthesis are never remade by the flow: the
# synth target below writes them and rebuilds 1_synth.odb itself.
FLOW_MAKE = $(MAKE) --no-print-directory -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
  $(FLOW_TOOL_VARS) -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan place finish picture check-floorplan check-placed

# Synthesis
# SYNTH_REFERENCE may name how an earlier synthesis built its operators, so
# that they are built alike.
SYNTH_REFERENCE ?=

# Sums of the RTL, renewed only when they change
# Times alone miss a switch to other RTL_FILES that are older than the netlist.
$(FLOW_RESULTS)/rtl.sha256: FORCE
	@mkdir -p $(FLOW_RESULTS)
	@sha256sum $(RTL_FILES) | sed 's| .*/| |' > $@.tmp
	@cmp -s $@.tmp $@ && rm $@.tmp || mv $@.tmp $@

FORCE:

$(FLOW_RESULTS)/1_2_yosys.v: $(RTL_FILES) $(FLOW_RESULTS)/rtl.sha256 $(FLOW_SDC_FILE) $(wildcard $(dir $(FLOW_SDC_FILE))*.tcl) \
    $(TOOLS_DIR)/synth.tcl $(FLOW_DIR)/design.mk $(SYNTH_REFERENCE)
	mkdir -p $(FLOW_RESULTS) $(FLOW_REPORTS) $(FLOW_LOGS)
	DESIGN_NAME=$(DESIGN_NAME) NUM_CORES=8 SYNTH_REFERENCE=$(SYNTH_REFERENCE) \
	SYNTH_SOURCES="$(RTL_FILES)" SYNTH_SDC_FILE=$(FLOW_SDC_FILE) \
	SYNTH_LIB_FILES="$(SYNTH_LIB_FILES)" SYNTH_LEF_FILES="$(SYNTH_LEF_FILES)" \
	TECH_LEF=$(IHP_PLATFORM)/lef/sg13g2_tech.lef DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	SYNTH_NETLIST=$@.tmp SYNTH_REPORTS_DIR=$(FLOW_REPORTS) \
	$(SYNTH_CMD) > $(FLOW_LOGS)/1_1_synth.log 2>&1; \
	status=$$?; tail -n 4 $(FLOW_LOGS)/1_1_synth.log; exit $$status
	mv $@.tmp $@
	echo "source $(FLOW_SDC_FILE)" > $(FLOW_RESULTS)/1_2_yosys.sdc

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_RESULTS)/1_2_yosys.v
	$(FLOW_MAKE) do-1_synth

synth: $(FLOW_RESULTS)/1_synth.odb

# Floorplan: die, pad ring, notch, macros, rows and power grid
# The flow remakes a stage only for a few of its inputs, so a stage is redone
# here whenever any hook or setting is newer than its database.
FLOW_HOOKS = $(filter-out %/picture.tcl %/write_def.tcl %/check_placed.tcl %/eco_%.tcl %/views%.tcl \
  %/extract.tcl %/final_timing.tcl,$(wildcard $(FLOW_DIR)/*.tcl)) \
  $(FLOW_DIR)/config.mk $(FLOW_DIR)/design.mk

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_HOOKS)
	$(FLOW_MAKE) do-floorplan

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

# Placement: global, scan stitching, repair, detailed
$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb
	$(FLOW_MAKE) do-place

place: $(FLOW_RESULTS)/3_place.odb

# Global placement with scan stitching alone, and its checks
# The check fails on an unconstrained endpoint, a constraint query that
# matches nothing, an illegal macro or a supply pin without its net.
$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb
	$(FLOW_MAKE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

check-placed: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_DIR)/check_placed.tcl RUN_LOG_NAME_STEM=check_placed

# Clock tree, routing and the final views
# The hold repair after routing removes every cell that drives no load, the
# spares (named spare_) excepted, and the check below fails the run on any
# that is left.
finish: place
	$(FLOW_MAKE) finish
	$(MAKE) --no-print-directory eco-unloaded UNLOADED_ODB=$(FLOW_RESULTS)/6_final.odb \
	  UNLOADED_REPORT=$(FLOW_REPORTS)/unloaded_cells.txt

# Picture of the placed layout
# The layout database is passed to the picture as DEF.
picture: $(FLOW_RESULTS)/3_place.odb
	ODB_FILE=$(FLOW_RESULTS)/3_place.odb DEF_FILE=$(FLOW_RESULTS)/3_place.def \
	$(PNR_CMD) $(FLOW_DIR)/write_def.tcl
	DEF_FILE=$(FLOW_RESULTS)/3_place.def IMAGE_FILE=$(FLOW_REPORTS)/place.png \
	LEF_FILES="$(IHP_PLATFORM)/lef/sg13g2_tech.lef $(SYNTH_LEF_FILES) $(IHP_PLATFORM)/lef/bondpad_70x70.lef" \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash $(FLOW_DIR)/picture.tcl

# Floorplan targets held against the placed layout
# The check runs in the flow's own environment, so it reads the settings as
# the flow used them. After a change in metal alone SPARE_FREE_COUNTS gives
# the free spares of each function, in the form of SPARE_COUNTS, which stands
# in for it while it is empty.
# SPARE_LAYOUT_COUNTS, where set, gives the spares that the layout was built
# with, in place of the flow's SPARE_COUNTS.
SPARE_FREE_COUNTS ?=
SPARE_LAYOUT_COUNTS ?=

check-floorplan:
	$(FLOW_MAKE) run NUM_CORES=4 RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan SPARE_FREE_COUNTS="$(SPARE_FREE_COUNTS)" \
	  $(if $(SPARE_LAYOUT_COUNTS),SPARE_COUNTS="$(SPARE_LAYOUT_COUNTS)")

# Final timing of every mode at every corner
# The routed layout is extracted as sign-off extracts it, capacitance is scaled
# by corner, and each corner and mode is timed in a session of its own.
FINAL_TIMING_DIR = $(FLOW_REPORTS)/final_timing
FINAL_LEF_FILES = $(IHP_PLATFORM)/lef/sg13g2_tech.lef $(SYNTH_LEF_FILES) $(IHP_PLATFORM)/lef/bondpad_70x70.lef
FINAL_MODES = func shift capture bist
FINAL_LIBS_slow = $(IHP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(IHP_PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $(MACRO_SLOW_LIBS)
FINAL_LIBS_typ = $(IHP_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(IHP_PLATFORM)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib $(MACRO_TYP_LIBS)
FINAL_LIBS_fast = $(IHP_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(IHP_PLATFORM)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib $(MACRO_FAST_LIBS)
FINAL_CAP_SCALE_slow = 1.12
FINAL_CAP_SCALE_typ = 1.0
FINAL_CAP_SCALE_fast = 0.88
SIGNOFF_REPORT ?=

.PHONY: final-timing

$(FINAL_TIMING_DIR)/nominal.spef: $(FLOW_RESULTS)/6_final.def
	mkdir -p $(FINAL_TIMING_DIR)
	LEF_FILES="$(FINAL_LEF_FILES)" DEF_FILE=$< SPEF_FILE=$@.tmp \
	RCX_RULES=$(IHP_PLATFORM)/IHP_rcx_patterns.rules \
	openroad -exit -no_init -no_splash -threads 8 $(FLOW_DIR)/extract.tcl > $(FINAL_TIMING_DIR)/extract.log 2>&1 \
	  || { tail -n 20 $(FINAL_TIMING_DIR)/extract.log; exit 1; }
	mv $@.tmp $@

$(FINAL_TIMING_DIR)/%.spef: $(FINAL_TIMING_DIR)/nominal.spef
	python3 $(PROJECT_DIR)/scripts/corner_spef.py $< $@ --cap-scale $(FINAL_CAP_SCALE_$*)

final-timing-%: $(FINAL_TIMING_DIR)/%.spef $(FLOW_RESULTS)/6_final.odb
	mkdir -p $(FINAL_TIMING_DIR)/$(GRADE)
	for mode in $(FINAL_MODES); do \
	  periods=$$($(MODE_VARS) $$mode) || exit 1; \
	  env $$periods CORNER_LIBS="$(FINAL_LIBS_$*)" ODB_FILE=$(FLOW_RESULTS)/6_final.odb SPEF_FILE=$< \
	  MODE_SDC=$(PROJECT_DIR)/constraints/plb_$$mode.sdc TIMING_NAME=$${mode}_$* TIMING_DIR=$(FINAL_TIMING_DIR)/$(GRADE) \
	  $(PNR_CMD_SMALL) $(FLOW_DIR)/final_timing.tcl > $(FINAL_TIMING_DIR)/$(GRADE)/$${mode}_$*.log 2>&1 \
	    || { tail -n 20 $(FINAL_TIMING_DIR)/$(GRADE)/$${mode}_$*.log; exit 1; }; \
	  grep '^final_timing:' $(FINAL_TIMING_DIR)/$(GRADE)/$${mode}_$*.log; \
	done

final-timing:
	mkdir -p $(FINAL_TIMING_DIR)/$(GRADE)
	rm -f $(FINAL_TIMING_DIR)/$(GRADE)/*.tsv
	$(MAKE) --no-print-directory -j 3 final-timing-slow final-timing-typ final-timing-fast
	python3 $(PROJECT_DIR)/scripts/timing_table.py $(FINAL_TIMING_DIR)/$(GRADE) --output $(FINAL_TIMING_DIR)/$(GRADE)/table.rst \
	  $(if $(SIGNOFF_REPORT),--signoff $(SIGNOFF_REPORT))

# Seal ring and fill of the chip's GDS
include $(FLOW_DIR)/gds.mk

# Functional ECO on the last release's layout
include $(FLOW_DIR)/eco.mk

# Change in metal alone on the last release's layout
include $(FLOW_DIR)/metal.mk
