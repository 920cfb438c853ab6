# Beacon generator chip: design facts for synthesis and layout

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
IHP_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export DESIGN_NAME = plb_chip
export PLATFORM = ihp-sg13g2

# RTL sources: the design description's list, else every file, package first
ifdef RTL_FILES
else ifneq ($(wildcard $(PROJECT_DIR)/design.json),)
RTL_FILES := $(addprefix $(PROJECT_DIR)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))
else
RTL_FILES := $(PROJECT_DIR)/rtl/plb_pkg.sv \
             $(filter-out %/plb_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
endif

# Constraints of synthesis and layout
# The test pins stay free here, so that hold repair sees the shift paths and
# the scan enable gets a buffer tree. Sign-off holds them by mode. The tester's
# modes and the memory test are timed beside these once the tree stands.
FLOW_SDC_FILE ?= $(PROJECT_DIR)/constraints/plb_flow.sdc
TEST_SDC_FILES = $(PROJECT_DIR)/constraints/plb_shift.sdc $(PROJECT_DIR)/constraints/plb_capture.sdc \
                 $(PROJECT_DIR)/constraints/plb_bist.sdc

# Periods by speed grade and mode
# Each sign-off configuration gives the constraints of every mode their
# periods. The layout is built for the functional mode of the faster grade,
# and the modes timed beside it take that grade's periods too.
LAYOUT_GRADE_CONFIG = $(PROJECT_DIR)/signoff/plb125.toml
GRADE_CONFIG ?= $(LAYOUT_GRADE_CONFIG)
mode_vars = $(if $(2),$(shell python3 $(PROJECT_DIR)/scripts/mode_vars.py $(1) $(2)))
MODE_VARS = python3 $(PROJECT_DIR)/scripts/mode_vars.py $(GRADE_CONFIG)
GRADE = $(basename $(notdir $(GRADE_CONFIG)))
LAYOUT_PERIODS := $(call mode_vars,$(LAYOUT_GRADE_CONFIG),func)
export PERIOD := $(patsubst PERIOD=%,%,$(filter PERIOD=%,$(LAYOUT_PERIODS)))
export FUNC_PERIOD := $(patsubst FUNC_PERIOD=%,%,$(filter FUNC_PERIOD=%,$(LAYOUT_PERIODS)))
export PERIOD_shift := $(patsubst PERIOD=%,%,$(filter PERIOD=%,$(call mode_vars,$(LAYOUT_GRADE_CONFIG),shift)))
export PERIOD_capture := $(patsubst PERIOD=%,%,$(filter PERIOD=%,$(call mode_vars,$(LAYOUT_GRADE_CONFIG),capture)))
# The memory test is built BIST_LAYOUT_TIGHTEN ns shorter than its period, so
# that repair, which stops at its setup margin, works on the memory reads that
# it times in one cycle. Without it their slack followed placement from 0.71 to
# 0.98 ns at sign-off's period (runs f39 to f47). Repair can take little off
# them, since the memory's access is 7.7 ns of the path and its clock came
# 0.25 ns after the registers' (0.838 ns at 0.65 here in run f55, 0.843 ns at
# 0.8 in run f56), so the memories' clock pins are moved nearer the root after
# the tree is built (flow/macro_clocks.tcl). With 0.8 here and the pins moved,
# repair sized cells on reads that it could not mend and took the routed
# utilization to 57.3% (run f65).
BIST_LAYOUT_TIGHTEN = 0.65
BIST_PERIOD := $(patsubst PERIOD=%,%,$(filter PERIOD=%,$(call mode_vars,$(LAYOUT_GRADE_CONFIG),bist)))
export PERIOD_bist := $(shell python3 -c "print(round($(BIST_PERIOD) - $(BIST_LAYOUT_TIGHTEN), 3))")

# SRAM macros
MACRO_NAMES = RM_IHPSG13_1P_1024x32_c2_bm_bist \
              RM_IHPSG13_1P_256x32_c2_bm_bist \
              RM_IHPSG13_1P_256x16_c2_bm_bist \
              RM_IHPSG13_2P_256x32_c2_bm_bist
MACRO_LEFS = $(foreach name,$(MACRO_NAMES),$(SRAM_DIR)/lef/$(name).lef)
MACRO_GDS = $(foreach name,$(MACRO_NAMES),$(SRAM_DIR)/gds/$(name).gds)
MACRO_SLOW_LIBS = $(foreach name,$(MACRO_NAMES),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib)
MACRO_FAST_LIBS = $(foreach name,$(MACRO_NAMES),$(SRAM_DIR)/lib/$(name)_fast_1p32V_m55C.lib)
MACRO_TYP_LIBS = $(foreach name,$(MACRO_NAMES),$(SRAM_DIR)/lib/$(name)_typ_1p20V_25C.lib)

# Synthesis views: the slow corner, macros last
SYNTH_LIB_FILES = $(IHP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(IHP_PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                  $(MACRO_SLOW_LIBS)
SYNTH_LEF_FILES = $(IHP_PLATFORM)/lef/sg13g2_stdcell.lef \
                  $(IHP_PLATFORM)/lef/sg13g2_io.lef \
                  $(MACRO_LEFS)

# Cells that synthesis may not pick
# Input pads would otherwise serve as buffers. The platform's barred cells
# stay out too, and so do scan flops, which are swapped in after the
# floorplan.
SYNTH_DONT_USE = sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 \
                 sg13g2_sdf*

# Core size
# The core box follows from the synthesized cell area A (um2, buffers left
# out) and register count R of the first synthesis of the full RTL:
#   cells at the end    C = (A + 15 R) x 1.15
#                           (a scan flop is 15 um2 larger, and the clock tree
#                           and repair add 15 %)
#   free area           F = C / 0.52
#   L-shaped core       L = F + 883,079 + 571,957
#                           (the ten macros, and a 40 um halo round each)
#   core box            B = L x 16 / 15  (the notch is a sixteenth of it)
# The box takes the aspect of 1.85 to 1.66, but no less width than the macro
# rows need: two channel columns (40 + 416.64 + 80 + 110 + 416.64 + 80 um)
# beside the delay buffer (702.83 um), so 1,846.11 um. The height then gives
# back what the width gained. Width is rounded up to 4 sites (1.92 um) and
# height to 4 rows (15.12 um), so that the notch edges lie on the site and row
# grid. The trial synthesis with three taps (run r01) gave A = 520,906 um2 and
# R = 4,735.
SYNTH_CELL_AREA ?= 520906
SYNTH_REGISTERS ?= 4735
CORE_SIZE := $(shell awk -v a=$(SYNTH_CELL_AREA) -v r=$(SYNTH_REGISTERS) 'BEGIN { \
  c = (a + 15 * r) * 1.15; f = c / 0.52; l = f + 883079 + 571957; b = l * 16 / 15; \
  h = sqrt(b * 1.66 / 1.85); w = b / h; \
  if (w < 1846.11) { w = 1846.11; h = b / w }; \
  printf "%.2f %.2f", 1.92 * int(w / 1.92 + 0.999), 15.12 * int(h / 15.12 + 0.999) }')
CORE_WIDTH := $(word 1,$(CORE_SIZE))
CORE_HEIGHT := $(word 2,$(CORE_SIZE))

# Die
# Each side adds at least the seal ring and its offset (70 um), the bond pad
# (70), the I/O cell (180) and the core ring margin (17.5), so 337.5 um. The
# core's lower left corner snaps up to the site and row grid from the die's
# origin, and the die's far edges round up to whole microns for the pad rows.
DIE_MARGIN = 337.5
CORE_BOX := $(shell awk 'BEGIN { \
  x0 = 0.48 * int($(DIE_MARGIN) / 0.48 + 0.999); y0 = 3.78 * int($(DIE_MARGIN) / 3.78 + 0.999); \
  printf "%.2f %.2f %.2f %.2f", x0, y0, x0 + $(CORE_WIDTH), y0 + $(CORE_HEIGHT) }')
DIE_BOX := $(shell awk 'BEGIN { \
  printf "0 0 %d %d", int($(word 3,$(CORE_BOX)) + $(DIE_MARGIN) + 0.999), \
  int($(word 4,$(CORE_BOX)) + $(DIE_MARGIN) + 0.999) }')
