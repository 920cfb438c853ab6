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

