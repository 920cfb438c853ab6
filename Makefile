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

.PHONY: help ci model-check bench signoff-quick bench125 code-runs bench-runs early check-scan scan-sim capture-sim scale-sim pinout signoff views views-layout views-sdf views-check layout-picture spares-picture clean

help:
	@echo "make ci            what CI runs: model, lock, design, bench at 10 and 8 ns, coverage, mutants, flow to placement, checks"
	@echo "make bench         the testbench on the RTL, through sign-off's bench check"
	@echo "make place         synthesis, floorplan and placement"
	@echo "make finish        synthesis to the routed layout, ending with the check that every cell drives a load"
	@echo "make eco           releases 1.0, 1.1 and 1.2 rebuilt from their commits, and the change of 1.3 made by ECO on 1.2"
	@echo "make metal         release 1.6: release 1.5 rebuilt from its commit, and 1.6's change made in metal alone"
	@echo "make signoff       the release from a clean checkout to GDS, and the whole sign-off in both speed grades"

# Reference model and its vectors
model-check:
	@$(PYTHON) -c "import pytest" 2> /dev/null || \
	  { echo "model-check: Python's pytest is missing; install it with '$(PYTHON) -m pip install pytest'"; exit 1; }
	$(PYTHON) -m pytest -q model
	$(PYTHON) model/gen_vectors.py --check

# Lock, design description and testbench
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

# Lock, design, testbench, coverage and mutants, as CI runs them
signoff-quick:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/quick

# Lock, design and testbench in the 125 MHz grade, whose runs take 8 ns
bench125:
	signoff run signoff/plb125.toml --only lock,design,bench --out $(SIGNOFF_OUT)/bench125

# Constraints of every mode on the placed layout
PLACED_DEF = $(FLOW_RESULTS)/3_place.def

$(PLACED_DEF): $(FLOW_RESULTS)/3_place.odb
	ODB_FILE=$< DEF_FILE=$@ $(PNR_CMD) $(FLOW_DIR)/write_def.tcl

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/early
	signoff run signoff/plb125.toml --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/early125

# Chain report that the scan checks and simulations read
# A layout changed in metal alone keeps the chains of the layout it started
# from, so SCAN_REPORT can name that layout's report, and SCAN_REFERENCE holds
# the final layout's chains to it flop by flop.
SCAN_REPORT ?= $(FLOW_REPORTS)/scan_chains.txt
SCAN_REFERENCE ?=

# Scan chains of the placed layout
check-scan: $(PLACED_DEF)
	$(PYTHON) scripts/check_scan.py --report $(FLOW_REPORTS)/scan_chains.txt --def $(PLACED_DEF) --enable-fanout 8

# Scan shift through the routed netlist, with no delay and with the delays
# of the slow and fast corners, and with four faults that must fail
# The delays are written afresh every time, because FLOW_RESULTS can name
# another layout than the last run's.
SCAN_SIM_DIR = $(PROJECT_DIR)/build/handoff/scan_sim
SCAN_SDF_CORNERS = slow_1p08V_125C fast_1p32V_m40C
SCAN_DELAYS_slow_1p08V_125C = max
SCAN_DELAYS_fast_1p32V_m40C = min

scan-sim:
	mkdir -p $(SCAN_SIM_DIR)
	$(foreach corner,$(SCAN_SDF_CORNERS),$(call write_sdf,$(corner),shift,$(SCAN_SIM_DIR)/$(corner).sdf))
	$(PYTHON) scripts/scan_sim.py --netlist $(FLOW_RESULTS)/6_final.v --report $(SCAN_REPORT) \
	  --out $(SCAN_SIM_DIR) --faults cut,swap,cross,bypass \
	  $(foreach corner,$(SCAN_SDF_CORNERS),--sdf $(corner)=$(SCAN_DELAYS_$(corner)):$(SCAN_SIM_DIR)/$(corner).sdf)

# Capture through the clock gates of the routed netlist, with no delay and
# with the delays of the slow and fast corners
# Two states are shifted in and each is clocked once with scan_en low. Every
# flop behind a gate whose enable is low must keep its bit, and every other
# flop must take its D. The SDF is written for capture mode.
CAPTURE_SIM_DIR ?= $(PROJECT_DIR)/build/handoff/capture_sim

capture-sim:
	mkdir -p $(CAPTURE_SIM_DIR)
	$(foreach corner,$(SCAN_SDF_CORNERS),$(call write_sdf,$(corner),capture,$(CAPTURE_SIM_DIR)/$(corner).sdf))
	$(PYTHON) scripts/capture_sim.py --netlist $(FLOW_RESULTS)/6_final.v --report $(SCAN_REPORT) \
	  --liberty $(FINAL_LIBS_typ) --out $(CAPTURE_SIM_DIR) \
	  $(foreach corner,$(SCAN_SDF_CORNERS),--sdf $(corner)=$(SCAN_DELAYS_$(corner)):$(CAPTURE_SIM_DIR)/$(corner).sdf)

# Code read runs of the second testbench on the RTL (review row S2), with the
# code macros' read data hidden from the first edge after every read
code-runs:
	$(PYTHON) scripts/code_runs.py

# Runs of an own testbench on the RTL, for example
# make bench-runs BENCH_TOP=plb_timing_tb BENCH_RUNS=register_landing
BENCH_TOP ?= plb_increment_tb
BENCH_RUNS ?= code_start
bench-runs:
	$(PYTHON) scripts/bench_runs.py --top $(BENCH_TOP) $(BENCH_RUNS)

# DAC_SCALE written during a run, on the routed netlist with no delay and with
# the delays of the slow and fast corners
# The second bench's run dac_scale drives the netlist at its pins, with clk at
# the functional period of the grade in GRADE_CONFIG (8 ns for plb125, 10 ns for
# plb) unless SCALE_PERIOD_NS names another. SCALE_NETLIST can name another
# netlist. The SDF is written for functional mode from the layout, unless
# SCALE_SDF_slow_1p08V_125C and SCALE_SDF_fast_1p32V_m40C name files, such as
# those of make views-sdf. The runs take copies of the SDF with no pulse
# limit at the forwarded clock pads, and the files named stay as they are.
SCALE_SIM_DIR ?= $(PROJECT_DIR)/build/handoff/scale_sim
SCALE_NETLIST ?= $(FLOW_RESULTS)/6_final.v
SCALE_PERIOD_NS ?= $(patsubst PERIOD=%,%,$(filter PERIOD=%,$(call mode_vars,$(GRADE_CONFIG),func)))
scale_sdf = $(or $(SCALE_SDF_$(1)),$(SCALE_SIM_DIR)/$(1).sdf)

scale-sim:
	mkdir -p $(SCALE_SIM_DIR)
	$(foreach corner,$(SCAN_SDF_CORNERS),$(if $(SCALE_SDF_$(corner)),,$(call write_sdf,$(corner),func,$(call scale_sdf,$(corner)))))
	$(PYTHON) scripts/scale_sim.py --netlist $(SCALE_NETLIST) --period-ns $(SCALE_PERIOD_NS) --out $(SCALE_SIM_DIR) \
	  $(foreach corner,$(SCAN_SDF_CORNERS),--sdf $(corner)=$(SCAN_DELAYS_$(corner)):$(call scale_sdf,$(corner)))

# The main bench's workload on the routed netlist, with no delay and with the
# delays of the slow and fast corners
# clk runs at the functional period of the grade in GRADE_CONFIG, and each
# grade keeps its own folder. The SDF is written for functional mode, and the
# runs take a copy with no pulse limit at the forwarded clock pads.
.PHONY: workload-sim bist-sim

WORKLOAD_SIM_DIR ?= $(PROJECT_DIR)/build/handoff/workload_sim/$(GRADE)
WORKLOAD_NETLIST ?= $(FLOW_RESULTS)/6_final.v
WORKLOAD_PERIOD_NS ?= $(patsubst PERIOD=%,%,$(filter PERIOD=%,$(call mode_vars,$(GRADE_CONFIG),func)))

workload-sim:
	mkdir -p $(WORKLOAD_SIM_DIR)
	$(foreach corner,$(SCAN_SDF_CORNERS),$(call write_sdf,$(corner),func,$(WORKLOAD_SIM_DIR)/$(corner).sdf))
	$(PYTHON) scripts/workload_sim.py --netlist $(WORKLOAD_NETLIST) --period-ns $(WORKLOAD_PERIOD_NS) \
	  --out $(WORKLOAD_SIM_DIR) \
	  $(foreach corner,$(SCAN_SDF_CORNERS),--sdf $(corner)=$(SCAN_DELAYS_$(corner)):$(WORKLOAD_SIM_DIR)/$(corner).sdf)

# The memory test on the routed netlist, with no delay and with the delays of
# the slow and fast corners up to the end of its first test
# clk runs at the period of bist mode in GRADE_CONFIG (10 ns in both grades),
# and the SDF is written for bist mode, with the same copies as above.
# BIST_GATESIM can name the gatesim folder of a sign-off output, whose logs
# then stand for the zero-delay run.
BIST_SIM_DIR ?= $(PROJECT_DIR)/build/handoff/bist_sim/$(GRADE)
BIST_NETLIST ?= $(FLOW_RESULTS)/6_final.v
BIST_PERIOD_NS ?= $(patsubst PERIOD=%,%,$(filter PERIOD=%,$(call mode_vars,$(GRADE_CONFIG),bist)))
BIST_GATESIM ?=

bist-sim:
	mkdir -p $(BIST_SIM_DIR)
	$(foreach corner,$(SCAN_SDF_CORNERS),$(call write_sdf,$(corner),bist,$(BIST_SIM_DIR)/$(corner).sdf))
	$(PYTHON) scripts/bist_record.py --netlist $(BIST_NETLIST) --period-ns $(BIST_PERIOD_NS) --out $(BIST_SIM_DIR) \
	  $(if $(BIST_GATESIM),--gatesim $(BIST_GATESIM)) \
	  $(foreach corner,$(SCAN_SDF_CORNERS),--sdf $(corner)=$(SCAN_DELAYS_$(corner)):$(BIST_SIM_DIR)/$(corner).sdf)

# Clock gates of the final netlist
# Every gate's test enable must be the core side of the scan_en pad, through
# buffers and inverter pairs alone, and its clock must reach flops. A spare
# gate must also have its gate input tied low and clock its own group's spare
# flops.
.PHONY: check-gates

GATES_NETLIST ?= $(FLOW_RESULTS)/6_final.v

check-gates:
	$(PYTHON) scripts/check_gates.py $(GATES_NETLIST) --liberty $(FINAL_LIBS_typ)

# Clock gates of the placed netlist, as CI runs it
check-gates-placed: $(FLOW_RESULTS)/3_place.odb
	ODB_FILE=$< NETLIST_FILE=$(FLOW_RESULTS)/3_place.v $(PNR_CMD) $(PROJECT_DIR)/scripts/write_netlist.tcl > /dev/null
	$(MAKE) --no-print-directory check-gates GATES_NETLIST=$(FLOW_RESULTS)/3_place.v

# Pinout of the final layout
pinout: $(FLOW_RESULTS)/6_final.def
	$(PYTHON) scripts/pinout.py $< doc/pinout.rst \
	  --lef $(IHP_PLATFORM)/lef/sg13g2_io.lef $(IHP_PLATFORM)/lef/bondpad_70x70.lef

# Synchronizer window of spi_sclk at every corner of the final layout
# An edge inside the window can be taken at either of two clk edges, and the
# window given is the union of the corners, rounded outwards to 0.1 ns. It is
# measured from the delays alone, so it holds in both speed grades, and it
# must lie within the window that the interface states, from 1.8 ns to 0.3 ns
# before the edge (an end before the edge reads as a negative time after it).
WINDOW_PORT = spi_sclk
WINDOW_STATED_BEFORE = 1.8
WINDOW_STATED_AFTER = -0.3
WINDOW_DIR = $(FLOW_REPORTS)/sync_window
WINDOW_CORNERS = slow typ fast

.PHONY: sync-window

sync-window-%: $(FINAL_TIMING_DIR)/%.spef
	mkdir -p $(WINDOW_DIR)
	CORNER=$* CORNER_LIBS="$(FINAL_LIBS_$*)" ODB_FILE=$(FLOW_RESULTS)/6_final.odb SPEF_FILE=$< \
	WINDOW_PORT=$(WINDOW_PORT) WINDOW_FILE=$(WINDOW_DIR)/$*.tsv \
	$(PNR_CMD_SMALL) $(PROJECT_DIR)/scripts/sync_window.tcl > $(WINDOW_DIR)/$*.log 2>&1 \
	  || { tail -n 20 $(WINDOW_DIR)/$*.log; exit 1; }
	grep '^sync_window:' $(WINDOW_DIR)/$*.log

sync-window:
	rm -f $(WINDOW_DIR)/*.tsv
	$(MAKE) --no-print-directory -j 3 $(addprefix sync-window-,$(WINDOW_CORNERS))
	cat $(addprefix $(WINDOW_DIR)/,$(addsuffix .tsv,$(WINDOW_CORNERS))) | awk -F '\t' -v port=$(WINDOW_PORT) ' \
	  function up(x) { x = x * 10; return (x == int(x) || x < 0 ? int(x) : int(x) + 1) / 10 } \
	  NR == 1 || $$10 > before { before = $$10 } NR == 1 || $$11 > after { after = $$11 } \
	  END { printf "window: %s edge from %.1f ns before to %.1f ns after a clk edge\n", port, up(before), up(after) }' \
	  | tee $(WINDOW_DIR)/window.txt
	awk -v before=$(WINDOW_STATED_BEFORE) -v after=$(WINDOW_STATED_AFTER) \
	  '{ if ($$5 + 0 > before || $$9 + 0 > after) { print "FAIL sync-window: outside the stated " before " ns before to " after " ns after"; exit 1 } \
	     print "PASS sync-window: within the stated " before " ns before to " after " ns after" } \
	   END { if (NR != 1) { print "FAIL sync-window: no window measured"; exit 1 } }' $(WINDOW_DIR)/window.txt

# Order of the DAC bus pins at the slow and fast corners of the final layout
# dac_iq must rise ahead of every data bit that rises with it, which layout
# holds with a margin of DAC_ORDER_MARGIN (flow/config.mk), and this check with
# one corner loaded in each session.
DAC_ORDER_CHECK = 0.03
DAC_ORDER_DIR = $(FLOW_REPORTS)/dac_order
DAC_ORDER_CORNERS = slow fast

.PHONY: dac-order

dac-order-%: $(FINAL_TIMING_DIR)/%.spef
	mkdir -p $(DAC_ORDER_DIR)
	env $(call mode_vars,$(GRADE_CONFIG),func) CORNER=$* CORNER_LIBS="$(FINAL_LIBS_$*)" \
	ODB_FILE=$(FLOW_RESULTS)/6_final.odb SPEF_FILE=$< DAC_ORDER_CHECK=$(DAC_ORDER_CHECK) \
	ORDER_FILE=$(DAC_ORDER_DIR)/$*.tsv \
	$(PNR_CMD_SMALL) $(PROJECT_DIR)/scripts/dac_order.tcl > $(DAC_ORDER_DIR)/$*.log 2>&1; \
	status=$$?; grep '^dac_order: \(PASS\|FAIL\)' $(DAC_ORDER_DIR)/$*.log || tail -n 20 $(DAC_ORDER_DIR)/$*.log; \
	exit $$status

dac-order:
	$(MAKE) --no-print-directory -j 2 $(addprefix dac-order-,$(DAC_ORDER_CORNERS))

# Core reset entry at the memory pins, at the slow and fast corners of the
# final layout in the speed grade of GRADE_CONFIG
# Every path from the clk edge at which the core reset asserts, through the
# registers' clears, to a functional pin of a memory must meet setup at the
# next edge at the slow corner, or the port's enables must be held low from
# that edge by the reset synchronizer's output, with every such path settled while the
# shortest reset (RESET_MIN_NS, interface section Resets) holds them. At the
# fast corner they must meet hold at the asserting edge.
RESET_MIN_NS = 100
RESET_ENTRY_DIR = $(FLOW_REPORTS)/reset_entry/$(GRADE)
RESET_ENTRY_CORNERS = slow fast

.PHONY: reset-entry

reset-entry-%: $(FINAL_TIMING_DIR)/%.spef
	mkdir -p $(RESET_ENTRY_DIR)
	periods="$(call mode_vars,$(GRADE_CONFIG),func)"; period=$${periods#PERIOD=}; period=$${period%% *}; \
	env $$periods CORNER=$* CORNER_LIBS="$(FINAL_LIBS_$*)" ODB_FILE=$(FLOW_RESULTS)/6_final.odb SPEF_FILE=$< \
	SETTLE_EDGES=$$(python3 -c "import math; print(math.floor($(RESET_MIN_NS) / $$period) - 1)") \
	ENTRY_FILE=$(RESET_ENTRY_DIR)/$*.tsv \
	$(PNR_CMD_SMALL) $(PROJECT_DIR)/scripts/reset_entry.tcl > $(RESET_ENTRY_DIR)/$*.log 2>&1; \
	status=$$?; grep '^reset_entry: \(PASS\|FAIL\)' $(RESET_ENTRY_DIR)/$*.log || { tail -n 20 $(RESET_ENTRY_DIR)/$*.log; status=1; }; \
	exit $$status

reset-entry:
	rm -f $(RESET_ENTRY_DIR)/*.tsv
	$(MAKE) --no-print-directory -j 2 $(addprefix reset-entry-,$(RESET_ENTRY_CORNERS))

# Power of each unit from a sign-off run's power of every instance
POWER_RUN ?= $(SIGNOFF_OUT)/$(GRADE)

.PHONY: power-units

power-units:
	$(PYTHON) scripts/power_units.py $(POWER_RUN)/power/instances.tsv --netlist $(FLOW_RESULTS)/6_final.v \
	  --lef $(FINAL_LEF_FILES) --report $(POWER_RUN)/report.json --output $(POWER_RUN)/power_units.md

# Power of the core by group: clock tree branches, register groups, memories,
# hold buffers and wire, with the run's power script run again on its own
# inputs with flops and memories quiet
POWER_WORK = $(PROJECT_DIR)/build/power_breakdown/$(notdir $(POWER_RUN))

.PHONY: power-breakdown

power-breakdown:
	$(PYTHON) scripts/power_breakdown.py $(POWER_RUN) --netlist $(FLOW_RESULTS)/6_final.v --def $(FLOW_RESULTS)/6_final.def \
	  --lef $(FINAL_LEF_FILES) --work $(POWER_WORK)/quiet --output $(POWER_WORK)/power_breakdown.md

# Power of two sign-off runs side by side: groups, units, clock gates, the
# saving of each change, and the memories from exact access counts of the
# workload on each run's RTL
COMPARE_BEFORE ?= /var/cache/plb/release13_build/signoff/release
COMPARE_BEFORE_NETLIST ?= /var/cache/plb/release13_build/flow/results/ihp-sg13g2/plb_chip/eco/6_final.v
COMPARE_BEFORE_COMMIT ?= 5a810bd
COMPARE_AFTER ?= $(SIGNOFF_OUT)/plb
COMPARE_AFTER_NETLIST ?= $(FLOW_RESULTS)/6_final.v
COMPARE_AFTER_COMMIT ?= HEAD
COMPARE_BEFORE_NAME ?= 1.3
COMPARE_AFTER_NAME ?= 1.4
COMPARE_NAME ?= $(notdir $(COMPARE_AFTER))
COMPARE_WORK = $(PROJECT_DIR)/build/power_compare/$(COMPARE_NAME)

.PHONY: power-compare

power-compare:
	SIMULATOR=$(VERIFY_TOOLS_DIR)/sim_rtl.sh SIM_THREADS=$(VERIFY_THREADS) \
	$(PYTHON) scripts/power_compare.py --before $(COMPARE_BEFORE) --before-netlist $(COMPARE_BEFORE_NETLIST) \
	  --before-commit $(COMPARE_BEFORE_COMMIT) --after $(COMPARE_AFTER) --after-netlist $(COMPARE_AFTER_NETLIST) \
	  --after-commit $(COMPARE_AFTER_COMMIT) --before-name $(COMPARE_BEFORE_NAME) --after-name $(COMPARE_AFTER_NAME) --lef $(FINAL_LEF_FILES) --work $(COMPARE_WORK) \
	  --output $(PROJECT_DIR)/build/power_compare/$(COMPARE_NAME).md

include flow/views.mk
include flow/trial.mk

# Small picture of the final layout for the README, with the spares that a
# change took into use marked
layout-picture: $(FLOW_RESULTS)/6_final.def
	DEF_FILE=$< IMAGE_FILE=$(PROJECT_DIR)/doc/layout.png IMAGE_HEIGHT=640 MARK_USED_SPARES=1 \
	LEF_FILES="$(IHP_PLATFORM)/lef/sg13g2_tech.lef $(SYNTH_LEF_FILES) $(IHP_PLATFORM)/lef/bondpad_70x70.lef" \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash $(FLOW_DIR)/picture.tcl

# Picture of the spare groups, from the final layout or else the placed one
SPARES_DEF ?= $(if $(wildcard $(FLOW_RESULTS)/6_final.def),$(FLOW_RESULTS)/6_final.def,$(PLACED_DEF))
SPARES_IMAGE ?= $(PROJECT_DIR)/doc/spares.png

spares-picture: $(SPARES_DEF)
	DEF_FILE=$< IMAGE_FILE=$(SPARES_IMAGE) IMAGE_HEIGHT=1200 MARK_SPARES=1 \
	LEF_FILES="$(IHP_PLATFORM)/lef/sg13g2_tech.lef $(SYNTH_LEF_FILES) $(IHP_PLATFORM)/lef/bondpad_70x70.lef" \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash $(FLOW_DIR)/picture.tcl

# Everything CI runs
# Each step runs in turn, and the first that fails ends the run with its name.
CI_STEPS = model-check signoff-quick bench125 place check-placed check-floorplan check-scan check-gates-placed equivalence early reset-x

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
# FLOW_VARIANT names the layout. After a change in metal alone,
# SPARE_FREE_COUNTS gives the spares left free and SCAN_REFERENCE the chain
# report that the chains must keep, and own-unloaded lists the spares free and
# in use. Timing with the fill depends on the period, so it runs once for each
# speed grade.
FINAL_DEF = $(FLOW_RESULTS)/6_final.def
OWN_CHECKS = floorplan scan_chains scan_sim reset_x fill_timing_plb fill_timing_plb125 sync_window dac_order \
  reset_entry_plb reset_entry_plb125 clock_gates unloaded

.PHONY: own-checks own-floorplan own-scan_chains own-scan_sim own-reset_x own-sync_window own-dac_order own-clock_gates own-unloaded

own-floorplan:
	CHECK_ODB=$(FLOW_RESULTS)/6_final.odb CHECK_FINAL=1 $(MAKE) --no-print-directory check-floorplan

own-scan_chains:
	$(PYTHON) scripts/check_scan.py --report $(SCAN_REPORT) --def $(FINAL_DEF) --enable-fanout 8 \
	  $(if $(SCAN_REFERENCE),--reference $(SCAN_REFERENCE))

own-unloaded:
	$(MAKE) --no-print-directory eco-unloaded UNLOADED_ODB=$(FLOW_RESULTS)/6_final.odb \
	  UNLOADED_REPORT=$(FLOW_REPORTS)/unloaded_cells.txt

own-scan_sim: scan-sim

own-reset_x: reset-x

own-fill_timing_%:
	$(MAKE) --no-print-directory fill-timing GRADE_CONFIG=signoff/$*.toml

own-reset_entry_%:
	$(MAKE) --no-print-directory reset-entry GRADE_CONFIG=signoff/$*.toml

own-sync_window: sync-window

own-dac_order: dac-order

own-clock_gates: check-gates

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  sed -i "/^$$check /d" signoff/pending; \
	  if $(MAKE) --no-print-directory own-$$check; then \
	    echo "own check $$check: PASS"; \
	  else \
	    failed="$$failed $$check"; \
	    printf '%-22s %s\n' $$check "failed on the layout of commit $$(git rev-parse --short HEAD); 'make FLOW_VARIANT=$(FLOW_VARIANT) own-$$check' gives its report" >> signoff/pending; \
	    echo "own check $$check: FAIL, row written to signoff/pending"; \
	  fi; \
	done; \
	echo "own checks failed:$${failed:- none}"

# The whole sign-off of the release, from a clean checkout
# Release 1.0 is rebuilt from its commit, since sign-off's frozen check holds
# the new layout's ports, pins and outline to it. The layout is built once from
# the RTL (variant base), and the own checks run on it first, so that their
# rows stand in signoff/pending when sign-off reads it. The check of the kit's
# rule TM2.bR runs on the chip's GDS before them. Sign-off then judges
# the one layout in both speed grades side by side, each run with a log of its
# own, and the flow's final timing is set against sign-off's in each.
RELEASE = FLOW_VARIANT=base
GRADES = plb plb125
SIGNOFF_JOBS = 6

.PHONY: signoff-grades $(addprefix signoff-grade-,$(GRADES))

$(addprefix signoff-grade-,$(GRADES)): signoff-grade-%:
	mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$* > $(SIGNOFF_OUT)/$*.log 2>&1; \
	status=$$?; tail -n 3 $(SIGNOFF_OUT)/$*.log; \
	$(MAKE) --no-print-directory $(RELEASE) final-timing GRADE_CONFIG=signoff/$*.toml \
	  SIGNOFF_REPORT=$(SIGNOFF_OUT)/$*/report.json > $(SIGNOFF_OUT)/$*_final_timing.log 2>&1 || status=1; \
	tail -n 12 $(SIGNOFF_OUT)/$*_final_timing.log; \
	exit $$status

signoff-grades:
	$(MAKE) --no-print-directory -j $(words $(GRADES)) $(addprefix signoff-grade-,$(GRADES))

signoff: model-check
	$(MAKE) $(RELEASE) finish
	$(MAKE) base-layout
	$(MAKE) $(RELEASE) chip-gds
	$(MAKE) $(RELEASE) drc-topmetal2
	$(MAKE) $(RELEASE) own-checks
	$(MAKE) signoff-grades

clean:
	rm -rf build/flow build/signoff
