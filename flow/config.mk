# Beacon generator chip: layout settings

include $(dir $(lastword $(MAKEFILE_LIST)))design.mk
FLOW_DIR := $(PROJECT_DIR)/flow

export NUM_CORES = 8

# Netlist and constraints
export SDC_FILE = $(FLOW_SDC_FILE)
export VERILOG_FILES = $(RTL_FILES)

# Macro and pad views, in both corners
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_GDS = $(MACRO_GDS)
export ADDITIONAL_SLOW_LIBS = $(MACRO_SLOW_LIBS)
export ADDITIONAL_FAST_LIBS = $(MACRO_FAST_LIBS)
export ADDITIONAL_TYP_LIBS = $(MACRO_TYP_LIBS)

# Wire parasitics of the estimates, scaled by corner as sign-off's extraction is
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# Bar the pads from repair, beside the platform's own list
export DONT_USE_CELLS = sg13g2_IOPad*

# Floorplan
export DIE_AREA = $(DIE_BOX)
export CORE_AREA = $(CORE_BOX)
export NOTCH_FRACTION = 0.25
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/route_layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal2
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/keep_cells.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pad_ring.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/after_floorplan.tcl

# Synthesis buffers go at the floorplan, and placement buffers anew
export REMOVE_ABC_BUFFERS = 1
export DONT_BUFFER_PORTS = 1

# Macros
export MACRO_PLACE_HALO = 40 40
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export INNER_CORNER_CLEARANCE = 300
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl

# Power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/after_pdn.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/after_global_place.tcl

# Spare cells for metal-only changes
# A group holds two inverters and two NOR2, the functions that the review
# fixes placed most, one cell of each other function that they placed, and no
# multiplexer, which none placed. Every logic cell must lie within 178 um of a
# group's center, so that a group's own half extent (about 14 um) and
# detailed placement's moves keep every logic cell within 200 um of a spare of
# each function. A group that serves more than twice the mean logic gets a
# neighbour.
export SPARE_MIX = inv=2 buf=1 nand2=1 nor2=2 and2=1 or2=1 xor2=1 xnor2=1 mux2=0 aoi21=1 oai21=1 flop=1 gate=1
export SPARE_COVER_UM = 178
export SPARE_DENSE = 2.0

# Spare groups where release 1.5 placed them
# The groups keep 1.5's 67 corners and names (flow/spares_1.5.txt, written by
# scripts/spare_places.py from 1.5's final layout), so the floorplan check
# holds 67 groups.
export SPARE_PLACES = $(FLOW_DIR)/spares_1.5.txt
export SPARE_COUNTS = inv=134 buf=67 nand2=67 nor2=134 and2=67 or2=67 xor2=67 xnor2=67 mux2=0 aoi21=67 oai21=67 flop=67 gate=67
export SPARE_REACH_UM = 200

# Clock tree
# Liberty's fanout limit of 8 binds the tree too, and port registers must stay
# within 0.3 ns of the mean arrival. Timing repair follows the tree in its own
# hook, which reads the constraints again under a name of the flow's own, with
# the tester's modes beside them.
# Leaves aim at a slew of 0.2 ns at the slow corner, which reads about 0.12 ns
# at the typical corner against sign-off's limit of 0.15 ns there. The tree
# builder's own aim of 84 ps cost 1.4 mW more in the tree for no slack
# (trials of run f11).
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.3 -max_slew 0.2
export SKIP_CTS_REPAIR_TIMING = 1
export LAYOUT_SDC_FILE = $(FLOW_SDC_FILE)
export TEST_SDC_FILES
export POST_CTS_TCL = $(FLOW_DIR)/after_cts.tcl
# Each memory's clock pins move MACRO_CLOCK_LEVELS buffers nearer the root
# after the tree is built (flow/macro_clocks.tcl). One level left the memory
# test's reads of channel 1's code memory 0.876 ns at 10 ns, its clock still
# 0.16 ns after the fetch registers' (run f64).
export MACRO_CLOCK_LEVELS = 2
# Sign-off's largest fanout (signoff/plb_design.toml); one level up, f67's
# buffer ahead of channel 1's memories came to 10.
export MACRO_CLOCK_MAX_FANOUT = 8
export HOLD_SLACK_MARGIN = 0.1

# Setup margin of every repair
# The GDS fill, which sign-off's extraction does not hold, took up to 0.23 ns
# off paths of release 1.1 (make fill-timing), so repairs keep 0.3 ns in hand
# at the tree, at global routing and after routing.
export SETUP_SLACK_MARGIN = 0.3

# Routing and fill
# Repair after global routing sees the tester's modes too.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/test_modes.tcl
# After each hold repair ahead of routing, the receive inputs keep RX_HOLD_KEEP
# ns of hold at the fast corner in every mode and give back the rest of their
# delay (flow/rx_trim.tcl). It is above the repair's 0.1 ns, since the routed
# repair does not time the scan modes.
export RX_HOLD_KEEP = 0.2
# Setup and hold are repaired once more against the extracted routed layout,
# which the routed repair extracts as sign-off does, from its DEF with the
# kit's views, in a session of the open extractor. It keeps a larger hold
# margin, since routing its own buffers took up to 7 ps off the worst hold
# ends, the memory inputs (run f56: 0.130 ns repaired, 0.123 ns routed).
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/eco_hold.tcl
export ECO_HOLD_MARGIN = 0.13
export EXTRACT_EXE = openroad
export EXTRACT_LEF_FILES = $(IHP_PLATFORM)/lef/sg13g2_tech.lef $(SYNTH_LEF_FILES) $(IHP_PLATFORM)/lef/bondpad_70x70.lef
export ECO_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)
# The routed repair also keeps dac_iq's rise at least DAC_ORDER_MARGIN ns ahead
# of every DAC data bit's rise at both corners (flow/dac_order.tcl). Hold
# repair sizes each pin's delay on its own: it left dac_data[2] rising 59 to
# 90 ps ahead of dac_iq (run f47), and dac_iq with 0.73 ns of hold at the
# fast corner against its margin of 0.1 ns (run f50). The repair shortens
# dac_iq's delay cells while its hold keeps DAC_ORDER_HOLD ns, and puts a
# delay cell ahead of a data pad only if that is not enough.
export DAC_ORDER_MARGIN = 0.08
export DAC_ORDER_HOLD = 0.15
export DAC_ORDER_CELL = sg13g2_dlygate4sd1_1
# Before that, the routed repair shortens the delay cells on every forwarded
# bus port while the port keeps PORT_HOLD_KEEP ns of hold at the fast corner,
# the DAC data bits DAC_DATA_HOLD_KEEP ns. Hold repair gave these ports 0.36
# to 0.45 ns (run f51), and the delay costs setup at the slow corner about 2.5
# times over: pps_out had 0.30 ns at 8 ns. A port keeps the repair's hold
# margin and the 7 ps that routing the repair's cells has taken off a hold end.
export PORT_HOLD_KEEP = 0.137
export DAC_DATA_HOLD_KEEP = 0.25
# Decap cells break the kit's Metal1 rules, so the rows are filled with plain
# fill cells alone. Metal fill after routing brings Metal1 to TopMetal2 to the
# kit's densities.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export USE_FILL = 1
