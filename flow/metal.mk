# Change in metal alone on the routed layout of release 1.5

# Release 1.5 is a new implementation from its RTL, so its layout is rebuilt
# from its commit by the flow alone, and is held to the sums of the build of
# its sign-off run s17 (netlist of synthesis, routed database, final DEF and
# netlist).
BASE15_COMMIT = 3ecb0a1cf189da9679b455bece944cbf7ba93fa0
BASE15_DIR = $(PROJECT_DIR)/build/base_1.5
BASE15_TREE = $(BASE15_DIR)/tree
BASE15_RESULTS = $(BASE15_TREE)/build/flow/results/$(PLATFORM)/$(DESIGN_NAME)/base
BASE15_REPORTS = $(BASE15_TREE)/build/flow/reports/$(PLATFORM)/$(DESIGN_NAME)/base
BASE15_SHA256 = 35deacb05d778c0b4bd1565bd5b6f14360348bd2f379d724b8a2c9fefd2b2eb5:1_2_yosys.v \
  442e0cc70650700142d5116f1b886ad207b8c6403030b11d52b2747434b70a79:5_route.odb \
  60d95901789accd27dc16c76f9e519a1f756225023e23ddcb91a37256172b53b:6_final.def \
  bc88ed6315440e953354015dc2310c7dca844df6d42e87ddf13e0639e18be562:6_final.v

.PHONY: base-layout-1.5 base-build-1.5

BASE15_CHECK = ( cd $(BASE15_RESULTS) 2> /dev/null && echo "$(BASE15_SHA256)" | tr ' ' '\n' | sed 's/:/  /' \
  | sha256sum --check --quiet > /dev/null 2>&1 )

base-layout-1.5:
	@$(BASE15_CHECK) || $(MAKE) --no-print-directory base-build-1.5 || { rm -rf $(BASE15_DIR); $(MAKE) --no-print-directory base-build-1.5; }
	@$(BASE15_CHECK) || { echo "base-layout-1.5: FAIL, the rebuilt layout differs from release 1.5's"; exit 1; }
	@echo "base-layout-1.5: release 1.5 routed in $(BASE15_RESULTS), identical to the signed-off build"

base-build-1.5:
	@if [ "$$(cat $(BASE15_DIR)/commit 2>/dev/null)" != "$(BASE15_COMMIT)" ]; then \
	  echo "base-layout-1.5: reading release 1.5 ($(BASE15_COMMIT)) into $(BASE15_TREE)"; \
	  rm -rf $(BASE15_DIR) && mkdir -p $(BASE15_TREE) && \
	  git -C $(PROJECT_DIR) archive $(BASE15_COMMIT) | tar -x -C $(BASE15_TREE) && \
	  echo $(BASE15_COMMIT) > $(BASE15_DIR)/commit || exit 1; \
	fi
	env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u MAKELEVEL -u RTL_FILES -u FLOW_VARIANT \
	  $(MAKE) --no-print-directory -C $(BASE15_TREE) finish > $(BASE15_DIR)/finish.log 2>&1 \
	  || { tail -n 20 $(BASE15_DIR)/finish.log; exit 1; }
	@$(BASE15_CHECK)

# Release 1.6: its RTL synthesized, and its change made on release 1.5's
# routed layout in metal alone
METAL_VARIANT = metal
METAL_RESULTS = $(FLOW_WORK)/results/$(PLATFORM)/$(DESIGN_NAME)/$(METAL_VARIANT)
METAL_REPORTS = $(FLOW_WORK)/reports/$(PLATFORM)/$(DESIGN_NAME)/$(METAL_VARIANT)
METAL_LOGS = $(FLOW_WORK)/logs/$(PLATFORM)/$(DESIGN_NAME)/$(METAL_VARIANT)
METAL_TABLE = $(FLOW_DIR)/metal_1.6.map
METAL_FLOW_MAKE = $(MAKE) --no-print-directory -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(METAL_VARIANT) $(FLOW_TOOL_VARS)

.PHONY: metal-synth metal-diff metal-layout metal-finish metal

metal-synth:
	$(MAKE) --no-print-directory FLOW_VARIANT=$(METAL_VARIANT) $(METAL_RESULTS)/1_2_yosys.v

# Registers that the new RTL adds, drops or feeds otherwise, against release
# 1.5's netlist, held to the change table
metal-diff: base-layout-1.5 metal-synth
	mkdir -p $(METAL_REPORTS)
	$(PYTHON) $(PROJECT_DIR)/scripts/metal_diff.py --base $(BASE15_RESULTS)/1_2_yosys.v \
	  --new $(METAL_RESULTS)/1_2_yosys.v --table $(METAL_TABLE) --report $(METAL_REPORTS)/metal_diff.txt

# The change on a copy of release 1.5's routed database
metal-layout: metal-diff
	mkdir -p $(METAL_RESULTS) $(METAL_REPORTS) $(METAL_LOGS)
	cp $(BASE15_RESULTS)/5_route.odb $(METAL_RESULTS)/5_0_base.odb
	echo "source $(FLOW_SDC_FILE)" > $(METAL_RESULTS)/5_0_base.sdc
	$(METAL_FLOW_MAKE) run RUN_SCRIPT=$(FLOW_DIR)/metal_change.tcl RUN_LOG_NAME_STEM=5_0_metal \
	  METAL_CHANGE_TABLE=$(METAL_TABLE) > /dev/null 2>&1 \
	  || { tail -n 20 $(METAL_LOGS)/5_0_metal.log; exit 1; }
	grep "^metal_change:" $(METAL_LOGS)/5_0_metal.log

# Final views: the flow's metal fill, report, DEF, netlist and GDS, then the
# chip's seal ring and fill
metal-finish: metal-layout
	$(METAL_FLOW_MAKE) do-finish > $(METAL_LOGS)/6_metal_finish.log 2>&1 \
	  || { tail -n 20 $(METAL_LOGS)/6_metal_finish.log; exit 1; }
	$(METAL_FLOW_MAKE) do-gds > $(METAL_LOGS)/6_metal_gds.log 2>&1 \
	  || { tail -n 20 $(METAL_LOGS)/6_metal_gds.log; exit 1; }
	rm -f $(METAL_RESULTS)/7_1_seal.gds $(METAL_RESULTS)/7_chip.gds
	$(MAKE) --no-print-directory FLOW_VARIANT=$(METAL_VARIANT) chip-gds

metal: metal-finish
	$(MAKE) --no-print-directory eco-unloaded UNLOADED_ODB=$(METAL_RESULTS)/6_final.odb \
	  UNLOADED_REPORT=$(METAL_REPORTS)/unloaded_cells.txt

# Timing through every moved pin before and after the change, setup at the
# slow corner and hold at the fast one, in operation
METAL_PATHS_DIR = $(METAL_REPORTS)/paths
METAL_PATHS_CORNERS = slow fast

.PHONY: metal-paths metal-paths-layout

define metal_paths_corner
CORNER_LIBS="$(FINAL_LIBS_$(1))" ODB_FILE=$(PATHS_RESULTS)/6_final.odb \
	  $(call mode_vars,$(GRADE_CONFIG),func) SPEF_FILE=$(METAL_PATHS_DIR)/$(PATHS_NAME)/final_timing/$(1).spef MODE_SDC=$(PROJECT_DIR)/constraints/plb_func.sdc \
	  CHANGES_FILE=$(METAL_REPORTS)/metal_changes.txt PATHS_FILE=$(METAL_PATHS_DIR)/$(PATHS_NAME)_$(1).tsv \
	  $(PNR_CMD_SMALL) $(PROJECT_DIR)/scripts/metal_paths.tcl > $(METAL_PATHS_DIR)/$(PATHS_NAME)_$(1).log 2>&1 \
	  || { tail -n 20 $(METAL_PATHS_DIR)/$(PATHS_NAME)_$(1).log; exit 1; }

endef

metal-paths-layout:
	$(MAKE) --no-print-directory FLOW_RESULTS=$(PATHS_RESULTS) FLOW_REPORTS=$(METAL_PATHS_DIR)/$(PATHS_NAME) \
	  $(addprefix $(METAL_PATHS_DIR)/$(PATHS_NAME)/final_timing/,$(addsuffix .spef,$(METAL_PATHS_CORNERS)))
	$(foreach corner,$(METAL_PATHS_CORNERS),$(call metal_paths_corner,$(corner)))

metal-paths:
	mkdir -p $(METAL_PATHS_DIR)
	$(MAKE) --no-print-directory metal-paths-layout PATHS_RESULTS=$(BASE15_RESULTS) PATHS_NAME=before
	$(MAKE) --no-print-directory metal-paths-layout PATHS_RESULTS=$(METAL_RESULTS) PATHS_NAME=after
	@printf 'pin\tsetup before\tsetup after\thold before\thold after\n' > $(METAL_PATHS_DIR)/table.tsv
	@paste $(METAL_PATHS_DIR)/before_slow.tsv $(METAL_PATHS_DIR)/after_slow.tsv $(METAL_PATHS_DIR)/before_fast.tsv \
	  $(METAL_PATHS_DIR)/after_fast.tsv | awk -F '\t' -v OFS='\t' '{ print $$1, $$2, $$5, $$9, $$12 }' >> $(METAL_PATHS_DIR)/table.tsv
	column -t -s '	' $(METAL_PATHS_DIR)/table.tsv

# Wire of the nets that the change routed again, by layer, before and after
.PHONY: metal-wires

metal-wires:
	$(PYTHON) $(PROJECT_DIR)/scripts/metal_wires.py $(BASE15_RESULTS)/6_final.def $(METAL_RESULTS)/6_final.def \
	  --output $(METAL_REPORTS)/metal_wires.tsv

# Own checks on the changed layout
# The change keeps 1.5's scan chains, so their report is 1.5's and the chains
# of the final DEF must match it. The spares left free are 1.5's less those
# that the change table takes, from the spare counts of 1.5's own settings.
ifeq ($(FLOW_VARIANT),$(METAL_VARIANT))
SCAN_REPORT = $(BASE15_REPORTS)/scan_chains.txt
SCAN_REFERENCE = $(BASE15_REPORTS)/scan_chains.txt
SPARE_LAYOUT_COUNTS = $(METAL_SPARE_COUNTS)
VIEW_SIGNOFF_DIR = $(PROJECT_DIR)/$(SIGNOFF_OUT)/plb_metal
POWER_RUN = $(SIGNOFF_OUT)/plb_metal
SPARE_FREE_COUNTS = $(strip $(foreach item,$(METAL_SPARE_COUNTS),$(call metal_free,$(item))))
endif

metal_taken = $(shell grep -c '^$(1) ' $(METAL_TABLE))
metal_free = $(word 1,$(subst =, ,$(1)))=$(shell expr $(word 2,$(subst =, ,$(1))) - \
  $(if $(filter flop gate,$(word 1,$(subst =, ,$(1)))),$(call metal_taken,$(word 1,$(subst =, ,$(1)))),0))
METAL_SPARE_COUNTS = $(shell sed -n 's/^export SPARE_COUNTS = //p' $(BASE15_TREE)/flow/config.mk)
