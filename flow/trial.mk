# Trials before routing: a new implementation against an ECO

# Both trials of the current RTL stop before routing, and are set side by side
# with one report: setup and hold at the slow corner with wires estimated from
# placement, and power at the typical corner with the workload's activity,
# which sign-off simulates on each trial's own netlist.
TRIAL_DIR = $(FLOW_WORK)/reports/$(PLATFORM)/$(DESIGN_NAME)/trials
TRIAL_MODE = func
TRIAL_ECO_VARIANT = eco_trial
TRIAL_ECO_RESULTS = $(FLOW_WORK)/results/$(PLATFORM)/$(DESIGN_NAME)/$(TRIAL_ECO_VARIANT)
TRIAL_ECO_REPORTS = $(FLOW_WORK)/reports/$(PLATFORM)/$(DESIGN_NAME)/$(TRIAL_ECO_VARIANT)
TRIAL_ECO_LOGS = $(FLOW_WORK)/logs/$(PLATFORM)/$(DESIGN_NAME)/$(TRIAL_ECO_VARIANT)
TRIAL_ECO_FLOW_MAKE = $(MAKE) --no-print-directory -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(TRIAL_ECO_VARIANT) $(FLOW_TOOL_VARS)

.PHONY: trial-new trial-eco trial-report

# New implementation: the flow from the RTL through the clock tree and its repair
trial-new: place
	$(FLOW_MAKE) cts
	$(MAKE) --no-print-directory trial-report TRIAL_NAME=new TRIAL_VARIANT=$(FLOW_VARIANT) \
	  TRIAL_SYNTH=1_2_yosys.v TRIAL_ODB=$(FLOW_RESULTS)/4_cts.odb

# ECO on the layout of release 1.3, rebuilt from its commit, stopped after placement
# The netlist is synthesized with the operator choices of the ECOs (1.3's own
# reference, made in its tree), and the
# change is placed as make eco places it, with no unit kept from the base.
# Registers that a clock gate turned from enable flops into plain ones keep
# their cells and places under the base layout's names.
TRIAL_ECO_BASE_RESULTS = $(BASE13_RESULTS)
TRIAL_ECO_BASE_REPORTS = $(BASE13_TREE)/build/flow/reports/$(PLATFORM)/$(DESIGN_NAME)/eco
TRIAL_ECO_REFERENCE = $(BASE13_TREE)/build/flow/reports/$(PLATFORM)/$(DESIGN_NAME)/eco_reference/synth_choices.txt

trial-eco: base-layout-1.3
	@test -s $(TRIAL_ECO_BASE_RESULTS)/5_route.odb -a -s $(TRIAL_ECO_REFERENCE) \
	  || { echo "trial-eco: FAIL, release 1.3's layout or its synthesis reference is missing"; exit 1; }
	$(MAKE) --no-print-directory FLOW_VARIANT=$(TRIAL_ECO_VARIANT) SYNTH_REFERENCE=$(TRIAL_ECO_REFERENCE) \
	  $(TRIAL_ECO_RESULTS)/1_2_yosys.v
	mkdir -p $(TRIAL_ECO_RESULTS) $(TRIAL_ECO_REPORTS) $(TRIAL_ECO_LOGS)
	ODB_FILE=$(TRIAL_ECO_BASE_RESULTS)/5_route.odb ECO_PLAN=$(TRIAL_ECO_RESULTS)/eco_plan.tcl \
	$(PNR_CMD_SMALL) $(FLOW_DIR)/eco_base_plan.tcl > $(TRIAL_ECO_LOGS)/5_0_plan.log 2>&1 \
	  || { tail -n 20 $(TRIAL_ECO_LOGS)/5_0_plan.log; exit 1; }
	DESIGN_NAME=$(DESIGN_NAME) ECO_LEF_FILES="$(ECO_LEF_FILES)" ECO_LIB_FILES="$(SYNTH_LIB_FILES)" \
	ECO_SYNTH_NETLIST=$(TRIAL_ECO_RESULTS)/1_2_yosys.v ECO_PLAN=$(TRIAL_ECO_RESULTS)/eco_plan.tcl ECO_RENAME_REGISTERS=1 \
	ECO_NEW_FLOPS=$(TRIAL_ECO_RESULTS)/eco_new_flops.txt ECO_NETLIST=$(TRIAL_ECO_RESULTS)/eco_netlist.v \
	$(PNR_CMD_SMALL) $(FLOW_DIR)/eco_netlist.tcl > $(TRIAL_ECO_LOGS)/5_0_netlist.log 2>&1 \
	  || { tail -n 20 $(TRIAL_ECO_LOGS)/5_0_netlist.log; exit 1; }
	grep "^eco_netlist:" $(TRIAL_ECO_LOGS)/5_0_netlist.log
	cp $(TRIAL_ECO_BASE_RESULTS)/5_route.odb $(TRIAL_ECO_RESULTS)/5_0_base.odb
	echo "source $(FLOW_SDC_FILE)" > $(TRIAL_ECO_RESULTS)/5_0_base.sdc
	$(TRIAL_ECO_FLOW_MAKE) run RUN_SCRIPT=$(FLOW_DIR)/eco_layout.tcl RUN_LOG_NAME_STEM=5_0_eco \
	  ECO_STOP_AFTER_PLACEMENT=1 ECO_UPDATE_TCL=$(ECO_UPDATE_TCL) ECO_NETLIST=$(TRIAL_ECO_RESULTS)/eco_netlist.v \
	  ECO_BASE_SCAN_REPORT=$(TRIAL_ECO_BASE_REPORTS)/scan_chains.txt ECO_NEW_FLOPS=$(TRIAL_ECO_RESULTS)/eco_new_flops.txt \
	  ECO_SCAN_REPORT=$(TRIAL_ECO_REPORTS)/scan_chains.txt > /dev/null 2>&1 \
	  || { tail -n 20 $(TRIAL_ECO_LOGS)/5_0_eco.log; exit 1; }
	grep "^eco_" $(TRIAL_ECO_LOGS)/5_0_eco.log
	$(MAKE) --no-print-directory trial-report TRIAL_NAME=eco TRIAL_VARIANT=$(TRIAL_ECO_VARIANT) \
	  TRIAL_SYNTH=1_2_yosys.v TRIAL_ODB=$(TRIAL_ECO_RESULTS)/3_place.odb

# Setup, hold and power of one trial
# Sign-off's power check stops at the extraction of a layout before routing,
# which is expected here, once it has simulated the workload on the trial's
# netlist, and an ECO's trial keeps the base layout's wires. Its activity is
# read in both with wires estimated from placement.
define trial_corner
CORNER=$(1) CORNER_LIBS="$(FINAL_LIBS_$(1))" LEF_FILES="$(FINAL_LEF_FILES)" DEF_FILE=$(TRIAL_ODB:.odb=.def) \
	  PLATFORM_DIR=$(IHP_PLATFORM) \
	  $(call mode_vars,$(GRADE_CONFIG),$(TRIAL_MODE)) MODE_SDC=$(PROJECT_DIR)/constraints/plb_$(TRIAL_MODE).sdc TRIAL_NAME=$(TRIAL_NAME) TRIAL_DIR=$(TRIAL_DIR) \
	  ACTIVITY_FILE=$(PROJECT_DIR)/$(SIGNOFF_OUT)/trial_$(TRIAL_NAME)/activity/activity.tcl \
	  openroad -exit -no_init -no_splash -threads 4 $(FLOW_DIR)/trial_report.tcl > $(TRIAL_DIR)/$(TRIAL_NAME)_$(1).log 2>&1 \
	  || { tail -n 20 $(TRIAL_DIR)/$(TRIAL_NAME)_$(1).log; exit 1; }
	grep '^trial_report:' $(TRIAL_DIR)/$(TRIAL_NAME)_$(1).log >> $(TRIAL_DIR)/$(TRIAL_NAME).txt

endef

trial-report:
	mkdir -p $(TRIAL_DIR)
	ODB_FILE=$(TRIAL_ODB) DEF_FILE=$(TRIAL_ODB:.odb=.def) $(PNR_CMD) $(FLOW_DIR)/write_def.tcl > /dev/null
	signoff run $(SIGNOFF_CONFIG) -D variant=$(TRIAL_VARIANT) -D synth=$(TRIAL_SYNTH) -D layout=$(notdir $(TRIAL_ODB:.odb=.def)) \
	  --only power --out $(SIGNOFF_OUT)/trial_$(TRIAL_NAME) > $(TRIAL_DIR)/$(TRIAL_NAME)_power.log 2>&1; \
	test $(SIGNOFF_OUT)/trial_$(TRIAL_NAME)/activity/activity.tcl -nt $(TRIAL_ODB:.odb=.def) \
	  || { tail -n 20 $(TRIAL_DIR)/$(TRIAL_NAME)_power.log; echo "trial-report: FAIL, no activity of the workload"; exit 1; }
	rm -f $(TRIAL_DIR)/$(TRIAL_NAME).txt
	$(foreach corner,slow typ,$(call trial_corner,$(corner)))
	cat $(TRIAL_DIR)/$(TRIAL_NAME).txt

# Failing setup ends of the placed layout at the slow corner, grouped by cause
# Each group's worst path is reported in full.
TRIAL_ENDS_NAME ?= placed
TRIAL_ENDS_DIR = $(TRIAL_DIR)/ends_$(TRIAL_ENDS_NAME)
TRIAL_ENDS_MODE ?= func
TRIAL_ENDS_ODB ?= $(FLOW_RESULTS)/3_place.odb
TRIAL_ENDS_CLOCKS ?= ideal
TRIAL_ENDS_SLACK ?= 0.0

define trial_ends_session
$(call mode_vars,$(GRADE_CONFIG),$(TRIAL_ENDS_MODE)) CORNER_LIBS="$(FINAL_LIBS_slow)" PLATFORM_DIR=$(IHP_PLATFORM) ODB_FILE=$(TRIAL_ENDS_ODB) CLOCKS=$(TRIAL_ENDS_CLOCKS) SLACK_MAX=$(TRIAL_ENDS_SLACK) \
	  MODE_SDC=$(PROJECT_DIR)/constraints/plb_$(TRIAL_ENDS_MODE).sdc ENDPOINTS_FILE=$(TRIAL_ENDS_DIR)/ends.tsv \
	  PATHS_FILE=$(TRIAL_ENDS_DIR)/worst_paths.rpt $(1) \
	  $(PNR_CMD_SMALL) $(FLOW_DIR)/trial_endpoints.tcl > $(TRIAL_ENDS_DIR)/$(2).log 2>&1 \
	  || { tail -n 20 $(TRIAL_ENDS_DIR)/$(2).log; exit 1; }
	grep '^trial_endpoints:' $(TRIAL_ENDS_DIR)/$(2).log
endef

.PHONY: trial-ends

trial-ends: $(TRIAL_ENDS_ODB)
	rm -rf $(TRIAL_ENDS_DIR)
	mkdir -p $(TRIAL_ENDS_DIR)
	$(call trial_ends_session,,ends)
	python3 $(PROJECT_DIR)/scripts/endpoint_groups.py $(TRIAL_ENDS_DIR)/ends.tsv \
	  --worst $(TRIAL_ENDS_DIR)/worst.tsv --output $(TRIAL_ENDS_DIR)/groups.txt
	$(call trial_ends_session,WORST_PATHS=$(TRIAL_ENDS_DIR)/worst.tsv,paths)
	cat $(TRIAL_ENDS_DIR)/groups.txt
