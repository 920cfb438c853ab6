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

