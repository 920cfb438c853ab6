# Hand-off views

# Views of the signed-off layout
# The GDS is the one that sign-off reads, with seal ring and fill. Parasitics,
# timing views and delays of each corner come from the corner SPEF of the final
# timing, which is extracted and scaled as sign-off's, with the nets between
# bond pads and I/O cells left unannotated.
# Each speed grade has views of its own, from its configuration's periods.
VIEW_DIR = $(PROJECT_DIR)/build/views/$(GRADE)
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_IO_slow_1p08V_125C = sg13g2_io_slow_1p08V_3p0V_125C
VIEW_IO_typ_1p20V_25C = sg13g2_io_typ_1p2V_3p3V_25C
VIEW_IO_fast_1p32V_m40C = sg13g2_io_fast_1p32V_3p6V_m40C
VIEW_MACROS_slow_1p08V_125C = $(MACRO_SLOW_LIBS)
VIEW_MACROS_typ_1p20V_25C = $(MACRO_TYP_LIBS)
VIEW_MACROS_fast_1p32V_m40C = $(MACRO_FAST_LIBS)
VIEW_SPEF_slow_1p08V_125C = $(FINAL_TIMING_DIR)/slow.spef
VIEW_SPEF_typ_1p20V_25C = $(FINAL_TIMING_DIR)/typ.spef
VIEW_SPEF_fast_1p32V_m40C = $(FINAL_TIMING_DIR)/fast.spef
CORNER_LIBS = $(IHP_PLATFORM)/lib/sg13g2_stdcell_$(1).lib $(IHP_PLATFORM)/lib/$(VIEW_IO_$(1)).lib $(VIEW_MACROS_$(1))
VIEW_MODES = func shift capture bist
VIEW_LEFS = $(IHP_PLATFORM)/lef/sg13g2_tech.lef $(SYNTH_LEF_FILES) $(IHP_PLATFORM)/lef/bondpad_70x70.lef

.PHONY: views-ports

# Delays of one corner and mode, in a session of their own
# The corner SPEF is made first, because scan-sim calls this without it.
define write_sdf
	$(MAKE) --no-print-directory $(VIEW_SPEF_$(1))
	ODB_FILE=$(FLOW_RESULTS)/6_final.odb SPEF_FILE=$(VIEW_SPEF_$(1)) \
	$(call mode_vars,$(GRADE_CONFIG),$(2)) SDF_SDC=constraints/plb_$(2).sdc SDF_FILE=$(3) SDF_LIBS="$(call CORNER_LIBS,$(1))" \
	$(PNR_CMD) scripts/write_sdf.tcl > $(3).log 2>&1; \
	status=$$?; grep "^write_sdf:" $(3).log; exit $$status

endef

views: views-layout $(foreach corner,$(VIEW_CORNERS),views-$(corner))
	ls -l $(VIEW_DIR) $(VIEW_DIR)/sdc

views-layout: $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/7_chip.gds
	mkdir -p $(VIEW_DIR)/sdc
	rm -f $(VIEW_DIR)/plb_chip* $(VIEW_DIR)/sdc/*
	cp $(FLOW_RESULTS)/7_chip.gds $(VIEW_DIR)/plb_chip.gds
	cp constraints/*.tcl $(VIEW_DIR)/sdc/
	# Set the grade's periods at the head of each mode's constraints, so that
	# the hand-off files read alone
	$(foreach mode,$(VIEW_MODES),{ echo "# Speed grade $(GRADE), mode $(mode)"; \
	  for setting in $(call mode_vars,$(GRADE_CONFIG),$(mode)); do echo "set ::env($${setting%%=*}) $${setting#*=}"; done; \
	  cat constraints/plb_$(mode).sdc; } > $(VIEW_DIR)/sdc/plb_$(mode).sdc;)
	ODB_FILE=$< VIEW_DIR=$(VIEW_DIR) $(PNR_CMD) $(FLOW_DIR)/views_layout.tcl

# Parasitics and timing view of one corner, with only its own libraries loaded
views-%: $(FLOW_RESULTS)/6_final.odb views-layout
	cp $(VIEW_SPEF_$*) $(VIEW_DIR)/plb_chip_$*.spef
	ODB_FILE=$< VIEW_DIR=$(VIEW_DIR) VIEW_CORNER=$* $(call mode_vars,$(GRADE_CONFIG),func) VIEW_SDC=constraints/plb_func.sdc \
	SPEF_FILE=$(VIEW_SPEF_$*) VIEW_LIBS="$(call CORNER_LIBS,$*)" \
	$(PNR_CMD) $(FLOW_DIR)/views.tcl

$(foreach corner,$(VIEW_CORNERS),$(eval views-$(corner): $(VIEW_SPEF_$(corner))))

# Delays of each mode at the slow and fast corners, for gate-level simulation
views-sdf: $(FLOW_RESULTS)/6_final.odb
	mkdir -p $(VIEW_DIR)/sdf
	$(foreach corner,$(SCAN_SDF_CORNERS),$(foreach mode,$(VIEW_MODES),\
	  $(call write_sdf,$(corner),$(mode),$(VIEW_DIR)/sdf/plb_chip_$(mode)_$(corner).sdf)))

# Every view read back in a fresh session, the GDS in KLayout, and the port timing
VIEW_CHECK_LOG = $(PROJECT_DIR)/build/handoff/views_check_$(GRADE).log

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
	$(MAKE) --no-print-directory views-ports || { echo "FAIL views-check"; exit 1; }
	@echo "PASS views-check"

# Port timing of each corner's Liberty against sign-off's, port by port
# Each timing view is timed alone in a netlist of its own, and the layout with
# its corner SPEF beside it, both under the functional constraints. The layout's
# session gives the credit for the clock trunk that a bus shares with its
# forwarded clock inside the chip, which sign-off takes off the output paths
# and which no Liberty arc can hold.
VIEW_SIGNOFF_DIR ?= $(PROJECT_DIR)/$(SIGNOFF_OUT)/$(GRADE)
VIEW_PORTS_DIR = $(dir $(VIEW_CHECK_LOG))views_ports_$(GRADE)
VIEW_PORTS_CORNERS = $(VIEW_CORNERS)

views-ports: $(FLOW_RESULTS)/6_final.odb $(foreach corner,$(VIEW_PORTS_CORNERS),$(VIEW_SPEF_$(corner)))
	mkdir -p $(VIEW_PORTS_DIR)
	rm -f $(VIEW_PORTS_DIR)/*.tsv
	$(foreach corner,$(VIEW_PORTS_CORNERS),\
	  $(call time_ports,$(corner),layout,ODB_FILE=$< SPEF_FILE=$(VIEW_SPEF_$(corner)))\
	  $(call time_ports,$(corner),view,VIEW_LIB=$(VIEW_DIR)/plb_chip_$(corner).lib))
	$(PYTHON) scripts/views_ports.py --signoff $(VIEW_SIGNOFF_DIR)/timing/func --timing $(VIEW_PORTS_DIR) \
	  --views $(VIEW_DIR) --corners "$(VIEW_PORTS_CORNERS)" --output $(VIEW_PORTS_DIR)/ports.tsv

# One session of the port timing: corner, layout or view, and what it reads
define time_ports
	@PORTS_NETLIST=$(2) $(3) PORTS_LIBS="$(call CORNER_LIBS,$(1))" $(call mode_vars,$(GRADE_CONFIG),func) PORTS_SDC=constraints/plb_func.sdc \
	PORTS_FILE=$(VIEW_PORTS_DIR)/$(2)_$(1).tsv \
	$(PNR_CMD) scripts/views_ports.tcl > $(VIEW_PORTS_DIR)/$(2)_$(1).log 2>&1 \
	  || { tail -n 20 $(VIEW_PORTS_DIR)/$(2)_$(1).log; echo "FAIL views-ports: $(2) session of $(1)"; exit 1; }
	@grep "^views-ports:" $(VIEW_PORTS_DIR)/$(2)_$(1).log

endef
