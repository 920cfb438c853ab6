# Functional ECO on the routed layout of release 1.2

# Each base layout is rebuilt from its release's own committed files, in a
# tree of its own, so that it stays buildable and the change starts from
# exactly the layout that was signed off. Its stages are redone only when the
# commit changes.
BASE_COMMIT = 048056d4b60d6e249f166aea0f634cf5ee847906
BASE_DIR = $(PROJECT_DIR)/build/base_1.0
BASE_TREE = $(BASE_DIR)/tree
BASE_RESULTS = $(BASE_TREE)/build/flow/results/$(PLATFORM)/$(DESIGN_NAME)/base
BASE_REPORTS = $(BASE_TREE)/build/flow/reports/$(PLATFORM)/$(DESIGN_NAME)/base

# Sums of the release build's netlist, routed database and final DEF
# The sub-make gets none of this make's variables, and its results must match
# these sums, so that nothing of the change can leak into the base.
BASE_SHA256 = ce55cd52e3003c06bfdfb8694342367647925f848c6d1930b8185f0813297770:1_2_yosys.v \
  f1ae3bc013084697322a3e57bb844cd212b579854106fb6ae7f7b29b08a3498d:5_route.odb \
  e7cbfbeb904de37e070a4b4772aafcec33e4f793566b0d3374b9d156c2a3054c:6_final.def

# Release 1.1 is release 1.0's layout with its own change, made by the ECO of
# its commit in variant eco
BASE11_COMMIT = edaf7df1923466898672c8edf1664bdad0124ecd
BASE11_DIR = $(PROJECT_DIR)/build/base_1.1
BASE11_TREE = $(BASE11_DIR)/tree
BASE11_RESULTS = $(BASE11_TREE)/build/flow/results/$(PLATFORM)/$(DESIGN_NAME)/eco
BASE11_REPORTS = $(BASE11_TREE)/build/flow/reports/$(PLATFORM)/$(DESIGN_NAME)/eco
BASE11_SHA256 = 6de39d4520823e402f7964ae9cc7ddd305547fee8391440143768307d7ced94a:1_2_yosys.v \
  1836848fda0da9662fe4d10582b9147a16cd2dd1268d72c7e1928603d58fb19e:5_route.odb \
  caca347a6acb06fd07827612e39cf8188b33da6333858982dfbd91928fd1fe20:6_final.def

# Release 1.2 is release 1.1's layout with its own change, made the same way
# The sums of 1.2's release build were not kept, so these are of a rebuild of
# its commit. Its change, cell counts, wire length and final timing match the
# release's (runs e03 and s07).
BASE12_COMMIT = d5a84631f7c24252a9063e486d395a3d549594d5
BASE12_DIR = $(PROJECT_DIR)/build/base_1.2
BASE12_TREE = $(BASE12_DIR)/tree
BASE12_RESULTS = $(BASE12_TREE)/build/flow/results/$(PLATFORM)/$(DESIGN_NAME)/eco
BASE12_REPORTS = $(BASE12_TREE)/build/flow/reports/$(PLATFORM)/$(DESIGN_NAME)/eco
BASE12_SHA256 = 50b4734b6d95d6bd84bd5a33b3f01f659516e73c2998c808d5e039231b087e9f:1_2_yosys.v \
  a40a14f78be40b0f4f744b3594d0fa7431e86d61ff9a4d2905a83908179c4d16:5_route.odb \
  7d19da3fc3bec02e3924e6862ccf3f4098a71a2d3d7ee4f3105dc0af63512a55:6_final.def

# Release 1.3 is release 1.2's layout with its own change, made by the ECO of
# its commit. Release 1.4 is a new implementation and starts from none of these
# layouts, so 1.3 is rebuilt only to keep it buildable, and is held to the sums
# of the layout that its records give. That layout was made by make eco at
# 9292ce2, and no file that the build reads changed from there to 5a810bd.
BASE13_COMMIT = 5a810bd2097f514e9e2e79244f5774a4c7e791cc
BASE13_DIR = $(PROJECT_DIR)/build/base_1.3
BASE13_TREE = $(BASE13_DIR)/tree
BASE13_RESULTS = $(BASE13_TREE)/build/flow/results/$(PLATFORM)/$(DESIGN_NAME)/eco
BASE13_SHA256 = 85577a3a5691bcdd961dcce53e89ec5874c14142f8ed0931b9faf8905e0c4356:1_2_kept.v \
  a91d6bfa92f20452c55dd8188433094895d7e7d89a72e68e6d479827dc5baa29:5_route.odb \
  999a3ecbac9631ff595f7016c781663dc3f01bd756f28582d08975a329c32290:6_final.def

ECO_VARIANT = eco
ECO_RESULTS = $(FLOW_WORK)/results/$(PLATFORM)/$(DESIGN_NAME)/$(ECO_VARIANT)
ECO_REPORTS = $(FLOW_WORK)/reports/$(PLATFORM)/$(DESIGN_NAME)/$(ECO_VARIANT)
ECO_LOGS = $(FLOW_WORK)/logs/$(PLATFORM)/$(DESIGN_NAME)/$(ECO_VARIANT)
ECO_FLOW_MAKE = $(MAKE) --no-print-directory -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(ECO_VARIANT) $(FLOW_TOOL_VARS)

# Setup margin of the change's repair
# The GDS fill, which the extraction does not hold, took up to 0.23 ns off
# release 1.1's new code-fetch address paths (make fill-timing), so every
# change is repaired to 0.3 ns.
ECO_SETUP_MARGIN = 0.3

ECO_LEF_FILES = $(IHP_PLATFORM)/lef/sg13g2_tech.lef $(SYNTH_LEF_FILES) $(IHP_PLATFORM)/lef/bondpad_70x70.lef

.PHONY: base-layout base-build base-layout-1.1 base-build-1.1 base-layout-1.2 base-build-1.2 base-layout-1.3 base-build-1.3 eco-reference eco-synth eco-layout eco-finish eco-unloaded eco

# Base layout of release 1.0
# A base whose sums differ (a build left by an older make, say) is built anew
# once from an empty tree.
BASE_CHECK = ( cd $(BASE_RESULTS) 2> /dev/null && echo "$(BASE_SHA256)" | tr ' ' '\n' | sed 's/:/  /' \
  | sha256sum --check --quiet > /dev/null 2>&1 )

base-layout:
	@$(BASE_CHECK) || $(MAKE) --no-print-directory base-build || { rm -rf $(BASE_DIR); $(MAKE) --no-print-directory base-build; }
	@$(BASE_CHECK) || { echo "base-layout: FAIL, the rebuilt layout differs from release 1.0's"; exit 1; }
	@echo "base-layout: release 1.0 routed in $(BASE_RESULTS), identical to the signed-off build"

base-build:
	@if [ "$$(cat $(BASE_DIR)/commit 2>/dev/null)" != "$(BASE_COMMIT)" ]; then \
	  echo "base-layout: reading release 1.0 ($(BASE_COMMIT)) into $(BASE_TREE)"; \
	  rm -rf $(BASE_DIR) && mkdir -p $(BASE_TREE) && \
	  git -C $(PROJECT_DIR) archive $(BASE_COMMIT) | tar -x -C $(BASE_TREE) && \
	  echo $(BASE_COMMIT) > $(BASE_DIR)/commit || exit 1; \
	fi
	env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u MAKELEVEL -u RTL_FILES -u FLOW_VARIANT \
	  $(MAKE) --no-print-directory -C $(BASE_TREE) finish > $(BASE_DIR)/finish.log 2>&1 \
	  || { tail -n 20 $(BASE_DIR)/finish.log; exit 1; }
	@$(BASE_CHECK)

# Base layout of release 1.1, held to the sums of its release build
# The tree of 1.1 would read release 1.0 again with git archive, which it
# cannot do without a repository. Its build/base_1.0 is therefore a link to
# the 1.0 build above, which its own sum check then accepts as it stands.
BASE11_CHECK = ( cd $(BASE11_RESULTS) 2> /dev/null && echo "$(BASE11_SHA256)" | tr ' ' '\n' | sed 's/:/  /' \
  | sha256sum --check --quiet > /dev/null 2>&1 )

base-layout-1.1: base-layout
	@$(BASE11_CHECK) || $(MAKE) --no-print-directory base-build-1.1 || { rm -rf $(BASE11_DIR); $(MAKE) --no-print-directory base-build-1.1; }
	@$(BASE11_CHECK) || { echo "base-layout-1.1: FAIL, the rebuilt layout differs from release 1.1's"; exit 1; }
	@echo "base-layout-1.1: release 1.1 routed in $(BASE11_RESULTS), identical to the signed-off build"

base-build-1.1:
	@if [ "$$(cat $(BASE11_DIR)/commit 2>/dev/null)" != "$(BASE11_COMMIT)" ]; then \
	  echo "base-layout-1.1: reading release 1.1 ($(BASE11_COMMIT)) into $(BASE11_TREE)"; \
	  rm -rf $(BASE11_DIR) && mkdir -p $(BASE11_TREE) && \
	  git -C $(PROJECT_DIR) archive $(BASE11_COMMIT) | tar -x -C $(BASE11_TREE) && \
	  echo $(BASE11_COMMIT) > $(BASE11_DIR)/commit || exit 1; \
	fi
	mkdir -p $(BASE11_TREE)/build
	ln -sfn $(BASE_DIR) $(BASE11_TREE)/build/base_1.0
	env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u MAKELEVEL -u RTL_FILES -u FLOW_VARIANT \
	  $(MAKE) --no-print-directory -C $(BASE11_TREE) eco > $(BASE11_DIR)/eco.log 2>&1 \
	  || { tail -n 20 $(BASE11_DIR)/eco.log; exit 1; }
	@$(BASE11_CHECK)

# Base layout of release 1.2, held to the sums of its rebuild
# Its tree links both earlier builds, for the same reason as the tree of 1.1.
BASE12_CHECK = ( cd $(BASE12_RESULTS) 2> /dev/null && echo "$(BASE12_SHA256)" | tr ' ' '\n' | sed 's/:/  /' \
  | sha256sum --check --quiet > /dev/null 2>&1 )

base-layout-1.2: base-layout-1.1
	@$(BASE12_CHECK) || $(MAKE) --no-print-directory base-build-1.2 || { rm -rf $(BASE12_DIR); $(MAKE) --no-print-directory base-build-1.2; }
	@$(BASE12_CHECK) || { echo "base-layout-1.2: FAIL, the rebuilt layout differs from release 1.2's"; exit 1; }
	@echo "base-layout-1.2: release 1.2 routed in $(BASE12_RESULTS), identical to the checked rebuild"

base-build-1.2:
	@if [ "$$(cat $(BASE12_DIR)/commit 2>/dev/null)" != "$(BASE12_COMMIT)" ]; then \
	  echo "base-layout-1.2: reading release 1.2 ($(BASE12_COMMIT)) into $(BASE12_TREE)"; \
	  rm -rf $(BASE12_DIR) && mkdir -p $(BASE12_TREE) && \
	  git -C $(PROJECT_DIR) archive $(BASE12_COMMIT) | tar -x -C $(BASE12_TREE) && \
	  echo $(BASE12_COMMIT) > $(BASE12_DIR)/commit || exit 1; \
	fi
	mkdir -p $(BASE12_TREE)/build
	ln -sfn $(BASE_DIR) $(BASE12_TREE)/build/base_1.0
	ln -sfn $(BASE11_DIR) $(BASE12_TREE)/build/base_1.1
	env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u MAKELEVEL -u RTL_FILES -u FLOW_VARIANT \
	  $(MAKE) --no-print-directory -C $(BASE12_TREE) eco > $(BASE12_DIR)/eco.log 2>&1 \
	  || { tail -n 20 $(BASE12_DIR)/eco.log; exit 1; }
	@$(BASE12_CHECK)

# Layout of release 1.3, held to the sums of its release build
# Its tree links the three earlier builds, for the same reason as the tree of
# 1.1.
BASE13_CHECK = ( cd $(BASE13_RESULTS) 2> /dev/null && echo "$(BASE13_SHA256)" | tr ' ' '\n' | sed 's/:/  /' \
  | sha256sum --check --quiet > /dev/null 2>&1 )

base-layout-1.3: base-layout-1.2
	@$(BASE13_CHECK) || $(MAKE) --no-print-directory base-build-1.3 || { rm -rf $(BASE13_DIR); $(MAKE) --no-print-directory base-build-1.3; }
	@$(BASE13_CHECK) || { echo "base-layout-1.3: FAIL, the rebuilt layout differs from release 1.3's"; exit 1; }
	@echo "base-layout-1.3: release 1.3 routed in $(BASE13_RESULTS), identical to the signed-off build"

base-build-1.3:
	@if [ "$$(cat $(BASE13_DIR)/commit 2>/dev/null)" != "$(BASE13_COMMIT)" ]; then \
	  echo "base-layout-1.3: reading release 1.3 ($(BASE13_COMMIT)) into $(BASE13_TREE)"; \
	  rm -rf $(BASE13_DIR) && mkdir -p $(BASE13_TREE) && \
	  git -C $(PROJECT_DIR) archive $(BASE13_COMMIT) | tar -x -C $(BASE13_TREE) && \
	  echo $(BASE13_COMMIT) > $(BASE13_DIR)/commit || exit 1; \
	fi
	mkdir -p $(BASE13_TREE)/build
	ln -sfn $(BASE_DIR) $(BASE13_TREE)/build/base_1.0
	ln -sfn $(BASE11_DIR) $(BASE13_TREE)/build/base_1.1
	ln -sfn $(BASE12_DIR) $(BASE13_TREE)/build/base_1.2
	env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u MAKELEVEL -u RTL_FILES -u FLOW_VARIANT \
	  $(MAKE) --no-print-directory -C $(BASE13_TREE) eco > $(BASE13_DIR)/eco.log 2>&1 \
	  || { tail -n 20 $(BASE13_DIR)/eco.log; exit 1; }
	@$(BASE13_CHECK)

# Synthesis of release 1.2's RTL, as the reference of the change's
# Its netlist must be 1.2's own, byte for byte, so that the operators of the
# change are built as those of the base layout.
ECO_REFERENCE_VARIANT = eco_reference
ECO_REFERENCE_RESULTS = $(FLOW_WORK)/results/$(PLATFORM)/$(DESIGN_NAME)/$(ECO_REFERENCE_VARIANT)
ECO_REFERENCE = $(FLOW_WORK)/reports/$(PLATFORM)/$(DESIGN_NAME)/$(ECO_REFERENCE_VARIANT)/synth_choices.txt
BASE12_RTL_FILES = $(addprefix $(BASE12_TREE)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(BASE12_TREE)/design.json))

eco-reference: base-layout-1.2
	@cmp -s $(ECO_REFERENCE_RESULTS)/1_2_yosys.v $(BASE12_RESULTS)/1_2_yosys.v && test -s $(ECO_REFERENCE) \
	  || { rm -f $(ECO_REFERENCE_RESULTS)/1_2_yosys.v; \
	       env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u MAKELEVEL -u RTL_FILES \
	         $(MAKE) --no-print-directory FLOW_VARIANT=$(ECO_REFERENCE_VARIANT) RTL_FILES="$(BASE12_RTL_FILES)" \
	         FLOW_SDC_FILE=$(BASE12_TREE)/constraints/plb_flow.sdc SYNTH_REFERENCE= $(ECO_REFERENCE_RESULTS)/1_2_yosys.v; }
	@cmp -s $(ECO_REFERENCE_RESULTS)/1_2_yosys.v $(BASE12_RESULTS)/1_2_yosys.v \
	  || { echo "eco-reference: FAIL, the synthesis of release 1.2's RTL differs from 1.2's netlist"; exit 1; }
	@echo "eco-reference: release 1.2's RTL synthesizes to 1.2's netlist, reference in $(ECO_REFERENCE)"

# Netlist of the change, synthesized with the same settings, its operators
# built as the reference's
eco-synth: eco-reference
	$(MAKE) --no-print-directory FLOW_VARIANT=$(ECO_VARIANT) SYNTH_REFERENCE=$(ECO_REFERENCE) $(ECO_RESULTS)/1_2_yosys.v
	python3 $(PROJECT_DIR)/scripts/eco_splice.py --base $(BASE12_RESULTS)/1_2_yosys.v --new $(ECO_RESULTS)/1_2_yosys.v \
	  --lef $(ECO_LEF_FILES) --keep $(ECO_KEEP_UNITS) --output $(ECO_RESULTS)/1_2_kept.v

# Units whose RTL the change leaves as it is
# Synthesis builds their logic anew all the same, and the combiner's sums of
# products then kept only 0.03 ns of the 0.3 ns margin after the ECO of
# release 1.3's RTL. The netlist of the layout therefore takes their logic
# from release 1.2's netlist. A cone can still read logic of a changed unit,
# so sign-off's rtl check must pass on the result: the receive interface
# failed it (capture_iq_q) and is not listed.
ECO_KEEP_UNITS = u_core.u_combiner. u_core.u_canceller.

# Netlist with the base layout's pad ring and scan chains, then the layout
eco-layout: base-layout-1.2 eco-synth
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	ODB_FILE=$(BASE12_RESULTS)/5_route.odb ECO_PLAN=$(ECO_RESULTS)/eco_plan.tcl \
	$(PNR_CMD_SMALL) $(FLOW_DIR)/eco_base_plan.tcl > $(ECO_LOGS)/5_0_plan.log 2>&1 \
	  || { tail -n 20 $(ECO_LOGS)/5_0_plan.log; exit 1; }
	grep "^eco_base_plan:" $(ECO_LOGS)/5_0_plan.log
	DESIGN_NAME=$(DESIGN_NAME) ECO_LEF_FILES="$(ECO_LEF_FILES)" ECO_LIB_FILES="$(SYNTH_LIB_FILES)" \
	ECO_SYNTH_NETLIST=$(ECO_RESULTS)/1_2_kept.v ECO_PLAN=$(ECO_RESULTS)/eco_plan.tcl \
	ECO_NEW_FLOPS=$(ECO_RESULTS)/eco_new_flops.txt ECO_NETLIST=$(ECO_RESULTS)/eco_netlist.v \
	$(PNR_CMD_SMALL) $(FLOW_DIR)/eco_netlist.tcl > $(ECO_LOGS)/5_0_netlist.log 2>&1 \
	  || { tail -n 20 $(ECO_LOGS)/5_0_netlist.log; exit 1; }
	grep "^eco_netlist:" $(ECO_LOGS)/5_0_netlist.log
	cp $(BASE12_RESULTS)/5_route.odb $(ECO_RESULTS)/5_0_base.odb
	echo "source $(FLOW_SDC_FILE)" > $(ECO_RESULTS)/5_0_base.sdc
	$(ECO_FLOW_MAKE) run RUN_SCRIPT=$(FLOW_DIR)/eco_layout.tcl RUN_LOG_NAME_STEM=5_0_eco \
	  ECO_UPDATE_TCL=$(ECO_UPDATE_TCL) ECO_HOLD_ARGS="$(ECO_HOLD_REPAIR_ARGS)" ECO_NETLIST=$(ECO_RESULTS)/eco_netlist.v ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  ECO_BASE_SCAN_REPORT=$(BASE12_REPORTS)/scan_chains.txt ECO_NEW_FLOPS=$(ECO_RESULTS)/eco_new_flops.txt \
	  ECO_SCAN_REPORT=$(ECO_REPORTS)/scan_chains.txt > /dev/null 2>&1 \
	  || { tail -n 20 $(ECO_LOGS)/5_0_eco.log; exit 1; }
	grep "^eco_\|^ECO" $(ECO_LOGS)/5_0_eco.log

# Final views of the changed layout, as the flow writes them
# The change's layout takes the place of the routed stage, so that the
# flow's metal fill, final report, DEF, netlist and GDS follow from it.
eco-finish: eco-layout
	$(ECO_FLOW_MAKE) do-finish > $(ECO_LOGS)/6_eco_finish.log 2>&1 \
	  || { tail -n 20 $(ECO_LOGS)/6_eco_finish.log; exit 1; }
	$(ECO_FLOW_MAKE) do-gds > $(ECO_LOGS)/6_eco_gds.log 2>&1 \
	  || { tail -n 20 $(ECO_LOGS)/6_eco_gds.log; exit 1; }
	test -s $(ECO_RESULTS)/6_final.def && test -s $(ECO_RESULTS)/6_final.gds

# Cells that drive no load
# The ECO and the hold repair after routing remove them, so any found in a
# final layout fails the stage. The defaults name the ECO's layout, and
# finish gives those of its own variant.
UNLOADED_ODB ?= $(ECO_RESULTS)/6_final.odb
UNLOADED_REPORT ?= $(ECO_REPORTS)/unloaded_cells.txt

eco-unloaded:
	mkdir -p $(dir $(UNLOADED_REPORT))
	CHECK_ODB=$(UNLOADED_ODB) CHECK_REPORT=$(UNLOADED_REPORT) \
	$(PNR_CMD_SMALL) $(FLOW_DIR)/eco_unloaded_check.tcl > $(UNLOADED_REPORT:.txt=.log) 2>&1; \
	status=$$?; grep "^eco-unloaded:" $(UNLOADED_REPORT:.txt=.log) \
	  || { tail -n 20 $(UNLOADED_REPORT:.txt=.log); echo "eco-unloaded: FAIL, the check gave no verdict"; exit 1; }; \
	exit $$status

eco: eco-finish
	$(MAKE) --no-print-directory eco-unloaded
