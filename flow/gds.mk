# Chip GDS with seal ring and fill

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PYTHON ?= python3
GDS_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
GDS_THREADS ?= 8

# Die outline from the floorplan (x0 y0 x1 y1 in um)
GDS_DIE_BOX ?= $(DIE_BOX)

.PHONY: chip-gds

# Seal ring on the die's edge
# The kit's sealring.py passes its width to the PCell's Y axis and its height
# to the X axis, so the die's height goes in as width.
$(FLOW_RESULTS)/7_1_seal.gds: $(FLOW_RESULTS)/6_final.gds
	@test -n "$(GDS_DIE_BOX)" || { echo "chip-gds: no die outline (GDS_DIE_BOX)"; exit 1; }
	mkdir -p $(FLOW_REPORTS)
	rm -f $@.tmp.gds
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(GDS_KIT) klayout -n sg13g2 -zz \
	  -r $(GDS_KIT)/tech/scripts/sealring.py \
	  -rd width=$$(echo $(GDS_DIE_BOX) | awk '{ print $$4 - $$2 }') \
	  -rd height=$$(echo $(GDS_DIE_BOX) | awk '{ print $$3 - $$1 }') \
	  -rd offset_x=$(word 1,$(GDS_DIE_BOX)) -rd offset_y=$(word 2,$(GDS_DIE_BOX)) \
	  -rd input=$< -rd output=$@.tmp.gds > $(FLOW_REPORTS)/7_1_seal.log 2>&1 \
	  || { tail -n 5 $(FLOW_REPORTS)/7_1_seal.log; exit 1; }
	test -s $@.tmp.gds
	mv $@.tmp.gds $@

# Fill cell, merged into the chip, and the density table
# The script fails on any density outside the kit's limits or nearer to one
# than the margin (points), and leaves its output as 7_chip.gds.tmp.gds for a
# look at the misses.
GDS_DENSITY_MARGIN ?= 2

$(FLOW_RESULTS)/7_chip.gds: $(FLOW_RESULTS)/7_1_seal.gds $(PROJECT_DIR)/scripts/fill.py
	rm -f $@.tmp.gds $(FLOW_REPORTS)/7_chip_density.rpt
	PDK_ROOT=$(PDK_ROOT) $(PYTHON) $(PROJECT_DIR)/scripts/fill.py $< --output $@.tmp.gds \
	  --die "$(GDS_DIE_BOX)" --margin $(GDS_DENSITY_MARGIN) --threads $(GDS_THREADS) \
	  --report $(FLOW_REPORTS)/7_chip_density.rpt \
	  > $(FLOW_REPORTS)/7_chip_fill.log 2>&1; \
	status=$$?; cat $(FLOW_REPORTS)/7_chip_density.rpt 2>/dev/null || tail -n 20 $(FLOW_REPORTS)/7_chip_fill.log; \
	exit $$status
	mv $@.tmp.gds $@

chip-gds: $(FLOW_RESULTS)/7_chip.gds

# Space beside wide TopMetal2 lines on the chip GDS (the kit's rule TM2.bR)
# The kit wants 5 um beside a TopMetal2 line wider than 5.0 um where two lines
# run side by side for over 50 um. Sign-off's DRC does not report the rule,
# and the kit's own deck finds no marker even where two 6 um lines run 2 um
# apart, so the project's script checks it, first on cases drawn broken and
# met, and fails on any marker.
DRC_TOPMETAL2_DIR = $(FLOW_REPORTS)/drc_topmetal2
DRC_TOPMETAL2_GDS ?= $(FLOW_RESULTS)/7_chip.gds

.PHONY: drc-topmetal2

drc-topmetal2: $(DRC_TOPMETAL2_GDS) $(PROJECT_DIR)/scripts/tm2_wide_space.py
	mkdir -p $(DRC_TOPMETAL2_DIR)
	$(PYTHON) $(PROJECT_DIR)/scripts/tm2_wide_space.py --self-test
	$(PYTHON) $(PROJECT_DIR)/scripts/tm2_wide_space.py $(DRC_TOPMETAL2_GDS) --top plb_chip \
	  --report $(DRC_TOPMETAL2_DIR)/tm2_wide_space.txt

# Final timing with the chip's metal fill
# The fill of the chip GDS, the flow's and the fill step's alike, goes into
# the routed DEF as a grounded net, which bounds the capacitance that any
# floating fill can add. Fill on the data nets alone bounds setup, and fill on
# the clock nets alone bounds hold, beside fill on every net and on none.
FILL_TIMING_DIR ?= $(FLOW_REPORTS)/fill_timing
FILL_TIMING_DEF ?= $(FLOW_RESULTS)/6_final.def
FILL_TIMING_ODB ?= $(FLOW_RESULTS)/6_final.odb
FILL_TIMING_GDS ?= $(FLOW_RESULTS)/7_chip.gds
FILL_VARIANTS = bare filled data clock
FILL_CORNERS = slow fast

.PHONY: fill-timing

$(FILL_TIMING_DIR)/filled.def: $(FILL_TIMING_DEF) $(FILL_TIMING_GDS) $(PROJECT_DIR)/scripts/fill_def.py
	mkdir -p $(FILL_TIMING_DIR)
	$(PYTHON) $(PROJECT_DIR)/scripts/fill_def.py $(FILL_TIMING_DEF) $(FILL_TIMING_GDS) \
	  --bare $(FILL_TIMING_DIR)/bare.def --filled $@.tmp --count $(FILL_TIMING_DIR)/fill_shapes.txt
	mv $@.tmp $@

# Extraction with and without the fill
$(FILL_TIMING_DIR)/bare.spef $(FILL_TIMING_DIR)/filled.spef: $(FILL_TIMING_DIR)/%.spef: $(FILL_TIMING_DIR)/filled.def
	LEF_FILES="$(FINAL_LEF_FILES)" DEF_FILE=$(FILL_TIMING_DIR)/$*.def SPEF_FILE=$@.tmp \
	FILL_SHAPES=$(if $(filter filled,$*),$$(cat $(FILL_TIMING_DIR)/fill_shapes.txt),0) \
	RCX_RULES=$(IHP_PLATFORM)/IHP_rcx_patterns.rules \
	openroad -exit -no_init -no_splash -threads 8 $(FLOW_DIR)/fill_extract.tcl > $(FILL_TIMING_DIR)/$*_extract.log 2>&1 \
	  || { tail -n 20 $(FILL_TIMING_DIR)/$*_extract.log; exit 1; }
	grep '^fill_extract:' $(FILL_TIMING_DIR)/$*_extract.log
	mv $@.tmp $@

# Fill on the clock nets alone, and on the data nets alone
$(FILL_TIMING_DIR)/data.spef: $(FILL_TIMING_DIR)/bare.spef $(FILL_TIMING_DIR)/filled.spef $(PROJECT_DIR)/scripts/fill_spef.py
	$(PYTHON) $(PROJECT_DIR)/scripts/fill_spef.py $(FILL_TIMING_DIR)/bare.spef $(FILL_TIMING_DIR)/filled.spef \
	  --def $(FILL_TIMING_DIR)/bare.def --clock $(FILL_TIMING_DIR)/clock.spef.tmp --data $@.tmp
	mv $(FILL_TIMING_DIR)/clock.spef.tmp $(FILL_TIMING_DIR)/clock.spef
	mv $@.tmp $@

$(FILL_TIMING_DIR)/clock.spef: $(FILL_TIMING_DIR)/data.spef

# Corners of each extraction
$(FILL_TIMING_DIR)/%_slow.spef: $(FILL_TIMING_DIR)/%.spef
	$(PYTHON) $(PROJECT_DIR)/scripts/corner_spef.py $< $@ --cap-scale $(FINAL_CAP_SCALE_slow)

$(FILL_TIMING_DIR)/%_fast.spef: $(FILL_TIMING_DIR)/%.spef
	$(PYTHON) $(PROJECT_DIR)/scripts/corner_spef.py $< $@ --cap-scale $(FINAL_CAP_SCALE_fast)

# Each extraction at each corner, every mode in a session of its own
fill-timing-%: $(FILL_TIMING_DIR)/%.spef $(FILL_TIMING_ODB)
	mkdir -p $(FILL_TIMING_DIR)/$(GRADE)/$(firstword $(subst _, ,$*))
	for mode in $(FINAL_MODES); do \
	  periods=$$($(MODE_VARS) $$mode) || exit 1; \
	  env $$periods CORNER_LIBS="$(FINAL_LIBS_$(lastword $(subst _, ,$*)))" ODB_FILE=$(FILL_TIMING_ODB) SPEF_FILE=$< \
	  MODE_SDC=$(PROJECT_DIR)/constraints/plb_$$mode.sdc TIMING_NAME=$${mode}_$(lastword $(subst _, ,$*)) \
	  TIMING_DIR=$(FILL_TIMING_DIR)/$(GRADE)/$(firstword $(subst _, ,$*)) \
	  $(PNR_CMD_SMALL) $(FLOW_DIR)/final_timing.tcl > $(FILL_TIMING_DIR)/$(GRADE)/$*_$${mode}.log 2>&1 \
	    || { tail -n 20 $(FILL_TIMING_DIR)/$(GRADE)/$*_$${mode}.log; exit 1; }; \
	  echo "$*: $$(grep '^final_timing:' $(FILL_TIMING_DIR)/$(GRADE)/$*_$${mode}.log)"; \
	done

# Timing with the fill in one speed grade, GRADE_CONFIG's
fill-timing:
	rm -f $(foreach variant,$(FILL_VARIANTS),$(FILL_TIMING_DIR)/$(GRADE)/$(variant)/*.tsv)
	$(MAKE) --no-print-directory -j 4 \
	  $(foreach variant,$(FILL_VARIANTS),$(foreach corner,$(FILL_CORNERS),fill-timing-$(variant)_$(corner)))
	$(PYTHON) $(PROJECT_DIR)/scripts/fill_timing.py $(FILL_TIMING_DIR)/$(GRADE) --output $(FILL_TIMING_DIR)/$(GRADE)/table.rst
