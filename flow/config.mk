# Avignon-AEC flow settings

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# design
export DESIGN_NAME = avignon_aec
export DESIGN_NICKNAME = avignon_aec
export PLATFORM = ihp-sg13g2

# runs repeat exactly at a fixed thread count
export NUM_CORES = 4

# synthesis runs ahead of the flow; its netlist and a constraints stub come in here
export SYNTH_NETLIST_FILES = $(SYNTH_DIR)/$(DESIGN_NAME).v
export SDC_FILE = $(SYNTH_DIR)/$(DESIGN_NAME).sdc
export FLOW_SDC = $(PROJECT_DIR)/constraints/avignon_aec.sdc

# SRAM views, used where the kit keeps them
include $(PROJECT_DIR)/flow/srams.mk
export ADDITIONAL_LEFS = $(SRAM_LEFS)
export ADDITIONAL_GDS = $(SRAM_GDS)
export ADDITIONAL_SLOW_LIBS = $(SRAM_SLOW_LIBS)
export ADDITIONAL_FAST_LIBS = $(SRAM_FAST_LIBS)
export ADDITIONAL_TYP_LIBS = $(SRAM_TYP_LIBS)

# setup at the slow corner, hold at the slow and fast corners
export CORNERS = slow fast

# Estimates foretell the sign-off extraction: the LEF's cut resistances and the
# kit's extraction rules (tools/parasitics.tcl). With the platform's values the
# placement estimate spread the core clock over 0.119 ns where sign-off read
# 0.311 ns (2.0, run clock_01).
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/tools/parasitics.tcl

# every stage reads the constraints through a guard against names that match nothing
export PLATFORM_TCL = $(PROJECT_DIR)/flow/sdc_guard.tcl
export POST_SYNTH_TCL = $(PROJECT_DIR)/flow/endpoint_check.tcl

# floorplan: outline from the measured area, macro rows and pins by edge, then scan flops
# 2.0 keeps the outline and the wall between the bands of release 1.1, and with them
# its macro places, halos, pins and power grid. The outline was sized for 53% with
# 1.1's cells. With the motion units' hold logic gone, synthesis gives 50.9% of the
# kept core, and the first placement's buffers, ties and spare cells bring it to 52%,
# which the layout check holds.
export TARGET_UTILIZATION = 0.52
export DIE_ASPECT_RATIO = 1.6
export CORE_MARGIN = 10
export KEEP_DIE_AREA = 2610.80 1631.75
export KEEP_WALL_Y = 910.98
# pins of release 1.1, written by scripts/kept_pins.py from its routed DEF (make kept-pins)
export KEEP_PINS = $(PROJECT_DIR)/flow/kept_pins.tcl
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/outline.tcl
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export MACRO_PIN_HALO = 15
export MACRO_SIDE_HALO = 5
export MACRO_CHANNEL = 40
export LOAD_ADDITIONAL_FILES = 0
export MAKE_TRACKS = $(PROJECT_DIR)/flow/tracks.tcl
export SCAN_FLOPS = sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2 \
  sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl

# power grid
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/supply_check.tcl

# placement: eight chains stitched by location after the first global placement
export PLACE_DENSITY = 0.60
export SCAN_CHAINS = 8
export SCAN_ASYNC_INPUTS = rst_n axi_rst_n
export SCAN_PORT_BUFFER = sg13g2_buf_2
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
# spare groups after stitching (flow/spare_cells.tcl): a grid of columns by rows over
# the core, about 1% of the placed cells in the points that fall on logic
export SPARE_GRID = 11 7

# clock tree: buffers only, sink clusters at the fanout limit, skew bounded (tools.mk);
# the constraints are read again once the tree is built, then timing is repaired.
# Release 2.1 (run clock_01): no clock wire longer than 320 um between two cells of
# the tree, since long leaf wires made the late paths at the fast corner, where wire
# delay shrinks less than cell delay. 160 um met the skew too, but with chains of
# buffers that took the clock network's power from 11.0 to 19.4 mW.
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 320
export CTS_ARGS = -buf_list "$(CTS_BUF_LIST)" -sink_clustering_size $(CTS_CLUSTER_SIZE) $(CTS_SKEW_ARGS) \
  -distance_between_buffers $(CTS_BUF_DISTANCE)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts.tcl
export SETUP_SLACK_MARGIN = 0.15
export HOLD_SLACK_MARGIN = 0.1
export CLOCK_DELAY_BUFFER = sg13g2_buf_4

# routing: signals on Metal2 to Metal5
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/port_diodes.tcl

# decap cells before detailed routing, then fill cells in the rest
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/decap.tcl
export USE_FILL = 1
export POST_DENSITY_FILL_TCL = $(PROJECT_DIR)/flow/top_fill.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
