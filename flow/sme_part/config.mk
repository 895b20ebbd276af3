# sme_part implementation settings

export DESIGN_NAME = sme_part
export PLATFORM = ihp-sg13g2

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_DIR = $(PROJECT_DIR)/flow
export LEVEL_DIR = $(FLOW_DIR)/sme_part

# The functional constraints of the 180 MHz grade, the tighter of the two,
# with scan left free, also after synthesis, where the flow no longer
# exports SDC_FILE.
export SDC_FILE = $(PROJECT_DIR)/constraints/sme_part_180_func.sdc
export LEVEL_SDC = $(SDC_FILE)
export FLOW_SCAN_FREE = 1

# Memories, with the kit's own views. The platform's copy of the Liberty
# gives the read data pins a limit of 6.4e-14 pF, which no load meets.
export SRAM_MASTER = RM_IHPSG13_1P_256x64_c2_bm_bist
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_MASTER).lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_MASTER)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM_MASTER)_typ_1p20V_25C.lib
export CORNERS = slow fast

# signal and supply layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Synthesis
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/sme_part.v

# Floorplan
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macro_place.tcl
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export STRAP_PITCH = 75.6
# Metal5 straps over every fourth supply bar of each net on the memories
export MEMORY_STRAP_BARS = 4
export MEMORY_STRAP_WIDTH = 2.0
export MEMORY_GRID_HALO = 1.0

# The core's width, fixed with the outline, and the highest utilization of
# the placed partition, cells and memories over its core, with the growth of
# the cell area from synthesis to placement that estimates it. At 0.76 the
# logic area east of the memories reaches about 80% density.
export PARTITION_CORE_WIDTH = 1538.40
export PARTITION_UTILIZATION = 0.76
export PLACEMENT_GROWTH = 0.06

# Memory group: pairs from the west edge, each named by a pattern of its
# instances, the channel inside a pair and the gap between pairs in um, and
# the rows between the memories and the spine edge.
export COLUMN_PAIRS = *right* *win* *left*
export PAIR_CHANNEL = 45.0
export PAIR_GAP = 8.0
export SPINE_STRIP_ROWS = 15
export MACRO_HALO = 3.78
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)

# Placement
# wire values of the estimates up to routing, fitted to the sign-off's extraction
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl
export PLACE_DENSITY = 0.74
export PRE_IO_PLACEMENT_TCL = $(LEVEL_DIR)/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/capture_place.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/capture_release.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/repair_setup.tcl
export SCAN_CHAINS = 2
export STITCH_STRIP = 20

# Clock tree
export CLOCK_NAME = clk
export PRE_CTS_TCL = $(FLOW_DIR)/memory_clock_detach.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 160
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
# The memories hang on their own branch from the clock port, which runs
# MEMORY_CLOCK_OFFSET ns ahead of the registers' mean at the slow corner
# after the tree, and the repair after the tree keeps a hold margin for
# their inputs. The routed layout ends about 0.07 ns below the aim, and the
# row buffers' input hold at the fast corner needs the rest.
export MEMORY_CLOCK_ROOT = sg13g2_buf_16
export MEMORY_CLOCK_LEAF = sg13g2_buf_8
export MEMORY_CLOCK_OFFSET = 1.0
export MEMORY_CLOCK_TOLERANCE = 0.05
export HOLD_SLACK_MARGIN = 0.1
export KEEP_PORT_BUFFERS = 1

# Routing

# Global routing keeps no Metal5 in reserve, because the memory buses
# leave their channels on it and it has no cell pins.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_prepare.tcl
export ROUTE_METAL5_ADJUSTMENT = 0.0
# a diode on every input pin, which the partition's abstract then carries
export PIN_DIODE = sg13g2_antennanp
# After the repair, a delay cell in front of each endpoint of an input port
# below HOLD_MEND_MARGIN, where setup has HOLD_MEND_SETUP_ROOM ns to spare
export HOLD_MEND_CELL = sg13g2_dlygate4sd1_1
export HOLD_MEND_MARGIN = 0.2
export HOLD_MEND_SETUP_ROOM = 1.0
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_report.tcl

# Finish
# the kit's via resistances for the final extraction, and the sign-off's
# scaling of it at each corner
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_extraction.tcl
export FILL_CELLS = sg13g2_fill_2 sg13g2_fill_1
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
# The stock report's drop analysis is off (empty supply lists). The final
# report solves the grid itself with the kit's layer resistances, fed at the
# supply pins on DROP_SOURCE_LAYER, with every net but the clocks at
# DROP_ACTIVITY transitions a clock period.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export DROP_NETS_VOLTAGES = VDD 1.2 VSS 0.0
export DROP_SOURCE_LAYER = TopMetal1
export DROP_ACTIVITY = 0.2
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_MASTER).gds

# Views
export VIEWS_SDC = $(WORK_HOME)/views/sme_part_views.sdc
