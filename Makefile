# Pseudolite beacon generator

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SIGNOFF_CONFIG = signoff/plb.toml
SIGNOFF_OUT = build/signoff
SIGNOFF_FLAGS ?=

# Scan chain ends, shared with functional outputs
EQUIV_SCAN_OUTPUTS = dac_data[7:0]

include flow/flow.mk
include tools/verify.mk

PYTHON ?= python3

.PHONY: help ci model-check bench signoff-quick early check-scan scan-sim pinout signoff views views-layout views-sdf views-check layout-picture clean

help:
	@echo "make ci            what CI runs: model, lock, design, bench, coverage, mutants, flow to placement, checks"
	@echo "make bench         the testbench on the RTL, through sign-off's bench check"
	@echo "make place         synthesis, floorplan and placement"
	@echo "make signoff       every level from a clean checkout to GDS, and the whole sign-off"

# Reference model and its vectors
model-check:
	$(PYTHON) -m pytest -q model
	$(PYTHON) model/gen_vectors.py --check

# Lock, design description and testbench
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

# Lock, design, testbench, coverage and mutants, as CI runs them
signoff-quick:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/quick

# Constraints of every mode on the placed layout
PLACED_DEF = $(FLOW_RESULTS)/3_place.def

$(PLACED_DEF): $(FLOW_RESULTS)/3_place.odb
	ODB_FILE=$< DEF_FILE=$@ $(PNR_CMD) $(FLOW_DIR)/write_def.tcl

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/early

# Scan chains of the placed layout
check-scan: $(PLACED_DEF)
	$(PYTHON) scripts/check_scan.py --report $(FLOW_REPORTS)/scan_chains.txt --def $(PLACED_DEF) --enable-fanout 8

# Scan shift through the routed netlist, with no delay and with the delays
# of the slow and fast corners, and with three faults that must fail
# The delays are written afresh every time, because FLOW_RESULTS can name
# another layout than the last run's.
SCAN_SIM_DIR = $(PROJECT_DIR)/build/handoff/scan_sim
SCAN_SDF_CORNERS = slow_1p08V_125C fast_1p32V_m40C
SCAN_DELAYS_slow_1p08V_125C = max
SCAN_DELAYS_fast_1p32V_m40C = min

# One session for each corner and mode
define write_sdf
	ODB_FILE=$(FLOW_RESULTS)/6_final.odb SPEF_FILE=$(FLOW_RESULTS)/6_final.spef \
	SDF_SDC=constraints/plb_$(2).sdc SDF_FILE=$(3) SDF_LIBS="$(call CORNER_LIBS,$(1))" \
	$(PNR_CMD) scripts/write_sdf.tcl > $(3).log 2>&1; \
	status=$$?; grep "^write_sdf:" $(3).log; exit $$status

endef

scan-sim:
	mkdir -p $(SCAN_SIM_DIR)
	$(foreach corner,$(SCAN_SDF_CORNERS),$(call write_sdf,$(corner),shift,$(SCAN_SIM_DIR)/$(corner).sdf))
	$(PYTHON) scripts/scan_sim.py --netlist $(FLOW_RESULTS)/6_final.v --report $(FLOW_REPORTS)/scan_chains.txt \
	  --out $(SCAN_SIM_DIR) --faults cut,swap,cross \
	  $(foreach corner,$(SCAN_SDF_CORNERS),--sdf $(corner)=$(SCAN_DELAYS_$(corner)):$(SCAN_SIM_DIR)/$(corner).sdf)

# Pinout of the final layout
pinout: $(FLOW_RESULTS)/6_final.def
	$(PYTHON) scripts/pinout.py $< doc/pinout.rst \
	  --lef $(IHP_PLATFORM)/lef/sg13g2_io.lef $(IHP_PLATFORM)/lef/bondpad_70x70.lef

# Hand-off views of the signed-off layout
# The GDS is the one that sign-off reads, with seal ring and fill.
VIEW_DIR = $(PROJECT_DIR)/build/views
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_IO_slow_1p08V_125C = sg13g2_io_slow_1p08V_3p0V_125C
VIEW_IO_typ_1p20V_25C = sg13g2_io_typ_1p2V_3p3V_25C
VIEW_IO_fast_1p32V_m40C = sg13g2_io_fast_1p32V_3p6V_m40C
VIEW_MACROS_slow_1p08V_125C = $(MACRO_SLOW_LIBS)
VIEW_MACROS_typ_1p20V_25C = $(MACRO_TYP_LIBS)
VIEW_MACROS_fast_1p32V_m40C = $(MACRO_FAST_LIBS)
CORNER_LIBS = $(IHP_PLATFORM)/lib/sg13g2_stdcell_$(1).lib $(IHP_PLATFORM)/lib/$(VIEW_IO_$(1)).lib $(VIEW_MACROS_$(1))
VIEW_MODES = func shift capture bist
VIEW_LEFS = $(IHP_PLATFORM)/lef/sg13g2_tech.lef $(SYNTH_LEF_FILES) $(IHP_PLATFORM)/lef/bondpad_70x70.lef

views: views-layout $(foreach corner,$(VIEW_CORNERS),views-$(corner))
	ls -l $(VIEW_DIR) $(VIEW_DIR)/sdc

views-layout: $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/7_chip.gds
	mkdir -p $(VIEW_DIR)/sdc
	rm -f $(VIEW_DIR)/plb_chip* $(VIEW_DIR)/sdc/*
	cp $(FLOW_RESULTS)/7_chip.gds $(VIEW_DIR)/plb_chip.gds
	cp $(FLOW_RESULTS)/6_final.spef $(VIEW_DIR)/plb_chip.spef
	cp $(foreach mode,$(VIEW_MODES),constraints/plb_$(mode).sdc) constraints/*.tcl $(VIEW_DIR)/sdc/
	ODB_FILE=$< VIEW_DIR=$(VIEW_DIR) $(PNR_CMD) $(FLOW_DIR)/views_layout.tcl

# One session for each corner
views-%: $(FLOW_RESULTS)/6_final.odb views-layout
	ODB_FILE=$< VIEW_DIR=$(VIEW_DIR) VIEW_CORNER=$* VIEW_SDC=constraints/plb_func.sdc \
	SPEF_FILE=$(FLOW_RESULTS)/6_final.spef VIEW_LIBS="$(call CORNER_LIBS,$*)" \
	$(PNR_CMD) $(FLOW_DIR)/views.tcl

# Delays of each mode at the slow and fast corners, for gate-level simulation
views-sdf: $(FLOW_RESULTS)/6_final.odb
	mkdir -p $(VIEW_DIR)/sdf
	$(foreach corner,$(SCAN_SDF_CORNERS),$(foreach mode,$(VIEW_MODES),\
	  $(call write_sdf,$(corner),$(mode),$(VIEW_DIR)/sdf/plb_chip_$(mode)_$(corner).sdf)))

# Every view read back in a fresh session, and the GDS in KLayout
VIEW_CHECK_LOG = $(PROJECT_DIR)/build/handoff/views_check.log

views-check:
	mkdir -p $(dir $(VIEW_CHECK_LOG))
	VIEW_DIR=$(VIEW_DIR) VIEW_CORNERS="$(VIEW_CORNERS)" KIT_LEFS="$(VIEW_LEFS)" \
	KIT_LIBS="$(call CORNER_LIBS,slow_1p08V_125C)" \
	$(PNR_CMD) $(FLOW_DIR)/views_check.tcl > $(VIEW_CHECK_LOG) 2>&1; status=$$?; \
	grep -h "views-check:\|Error" $(VIEW_CHECK_LOG); \
	if [ $$status -ne 0 ] || ! grep -q "^views-check: read back" $(VIEW_CHECK_LOG); then \
	  echo "FAIL views-check, log in $(VIEW_CHECK_LOG)"; exit 1; \
	fi
	klayout -b -r scripts/views_check_gds.py -rd gds=$(VIEW_DIR)/plb_chip.gds -rd lef=$(VIEW_DIR)/plb_chip.lef \
	  || { echo "FAIL views-check"; exit 1; }
	@echo "PASS views-check"

# Small picture of the final layout for the README
layout-picture: $(FLOW_RESULTS)/6_final.def
	DEF_FILE=$< IMAGE_FILE=$(PROJECT_DIR)/doc/layout.png IMAGE_HEIGHT=640 \
	LEF_FILES="$(IHP_PLATFORM)/lef/sg13g2_tech.lef $(SYNTH_LEF_FILES) $(IHP_PLATFORM)/lef/bondpad_70x70.lef" \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash $(FLOW_DIR)/picture.tcl

# Everything CI runs
# Each step runs in turn, and the first that fails ends the run with its name.
CI_STEPS = model-check signoff-quick place check-placed check-floorplan check-scan equivalence early reset-x

ci:
	@passed=""; \
	for step in $(CI_STEPS); do \
	  echo "ci: step $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed="$$passed $$step ($$(( $$(date +%s) - start )) s)"; \
	  else \
	    echo "ci: passed:$${passed:- none}"; \
	    echo "ci: not run: $$(echo "$(CI_STEPS)" | sed "s/.*\b$$step\b *//")"; \
	    echo "FAIL ci: step $$step after $$(( $$(date +%s) - start )) s"; \
	    echo "ci: $$(echo $$passed | grep -o ' s)' | wc -l) passed, 1 failed"; \
	    exit 1; \
	  fi; \
	done; \
	echo "ci: passed:$$passed"; \
	echo "PASS ci"; \
	echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

# The project's own checks on the final layout
# Each measures a target that sign-off does not. A failing check writes its row
# into signoff/pending under its own key, and a passing one removes it.
FINAL_DEF = $(FLOW_RESULTS)/6_final.def
OWN_CHECKS = floorplan scan_chains scan_sim reset_x

.PHONY: own-checks own-floorplan own-scan_chains own-scan_sim own-reset_x

own-floorplan:
	CHECK_ODB=$(FLOW_RESULTS)/6_final.odb CHECK_FINAL=1 $(MAKE) --no-print-directory check-floorplan

own-scan_chains:
	$(PYTHON) scripts/check_scan.py --report $(FLOW_REPORTS)/scan_chains.txt --def $(FINAL_DEF) --enable-fanout 8

own-scan_sim: scan-sim

own-reset_x: reset-x

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  sed -i "/^$$check /d" signoff/pending; \
	  if $(MAKE) --no-print-directory own-$$check; then \
	    echo "own check $$check: PASS"; \
	  else \
	    failed="$$failed $$check"; \
	    printf '%-22s %s\n' $$check "failed on the layout of commit $$(git rev-parse --short HEAD); 'make own-$$check' gives its report" >> signoff/pending; \
	    echo "own check $$check: FAIL, row written to signoff/pending"; \
	  fi; \
	done; \
	echo "own checks failed:$${failed:- none}"

# The whole sign-off, from a clean checkout
# The own checks run first, so that their rows stand in signoff/pending when
# sign-off reads it. The flow's final timing is then set against sign-off's.
signoff: model-check
	$(MAKE) place
	$(MAKE) finish
	$(MAKE) chip-gds
	$(MAKE) own-checks
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/plb; status=$$?; \
	$(MAKE) final-timing SIGNOFF_REPORT=$(SIGNOFF_OUT)/plb/report.json || status=1; \
	exit $$status

clean:
	rm -rf build/flow build/signoff
