# sme_top implementation settings

export DESIGN_NAME = sme_top
export PLATFORM = ihp-sg13g2

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_DIR = $(PROJECT_DIR)/flow
export LEVEL_DIR = $(FLOW_DIR)/sme_top

# The functional constraints of the 180 MHz grade, the tighter of the two,
# with scan left free, also after synthesis, where the flow no longer
# exports SDC_FILE.
export SDC_FILE = $(PROJECT_DIR)/constraints/sme_top_180_func.sdc
export LEVEL_SDC = $(SDC_FILE)
export FLOW_SCAN_FREE = 1

# Memories with the kit's own views, and the partition's abstract and one
# timing view a corner, each written in a session of its own.
export SRAM_MASTER = RM_IHPSG13_1P_256x64_c2_bm_bist
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export PARTITION_MASTER = sme_part
export PARTITION_VIEWS = $(PROJECT_DIR)/build/sme_part/views
export PARTITION_GDS = $(PROJECT_DIR)/build/sme_part/results/ihp-sg13g2/sme_part/base/6_final.gds
export PARTITION_SUMMARY = $(PROJECT_DIR)/build/sme_part/reports/ihp-sg13g2/sme_part/base/6_final_summary.txt
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_MASTER).lef \
  $(PARTITION_VIEWS)/sme_part.lef

# Placement and routing time the partition by its budget model, whose
# checks and arrivals at each pin are that port's budgets, so that the spine
# is closed against the one budget table in all four placements and spends
# none of the partition's own slack. The clock tree stage (see there), the
# finish, and everything that reads its results, take the partition's real
# timing views.
export PARTITION_MODEL ?= $(if $(filter do-cts do-4_1_cts do-4_cts,$(MAKECMDGOALS)),$(CTS_PARTITION_MODEL),budget)
PARTITION_LIB = $(PARTITION_VIEWS)/$(if $(filter budget,$(PARTITION_MODEL)),sme_part_budget,sme_part)
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib \
  $(PARTITION_LIB)_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_MASTER)_fast_1p32V_m55C.lib \
  $(PARTITION_LIB)_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM_MASTER)_typ_1p20V_25C.lib \
  $(PARTITION_LIB)_typ.lib
export CORNERS = slow fast

# signal and supply layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Synthesis
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/sme_top.v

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
export MEMORY_STRAP_PITCH = 40.0
# Pitch of each net's TopMetal1 straps in the spine, spacing of the two nets'
# straps at each end of a stretch of rows, their clearance from a memory's
# keep-out, and cuts of each via up from a rail
export SPINE_STRAP_PITCH = 75.6
export STRAP_END_GAP = 6.0
export STRAP_CLEARANCE = 20.0
export STACK_CUTS = 2

# The spine's height in rows, fixed with the outline, and the highest
# utilization of its cells and memories, with the growth of the cell area
# from synthesis to placement that estimates it.
export SPINE_ROWS = 140
export SPINE_UTILIZATION = 0.72
export PLACEMENT_GROWTH = 0.06

# Partitions in two rows around the spine, the channel between the west and
# east ones, and the staging pairs, each in line with the memory group of a
# column of partitions. The left pair is set in from the west edge, so that
# the wiring of the input pins passes it there, and the right pair keeps the
# least inset, so that the buses to the east partitions' pins pass its east
# end.
export PARTITION_CHANNEL = 20.16
export COLUMN_PAIRS = *left* *right*
export STAGING_INSET = 60.0 60.0
# Channel rows of each pair. The left pair's buses, about 152 nets, leave
# its channel at the east end alone, so that channel is 20 rows (75.6 um,
# 312 tracks on Metal3 and Metal5). The right pair's buses leave at both
# ends, and its channel of 16 rows leaves the bands beside it 7.56 um more.
export CHANNEL_ROWS = 20 20
export MOUTH_CORRIDOR = 30.0
export MOUTH_CORNER = 120.0 90.0 30.0
export MACRO_HALO = 3.78
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)

# Placement
# wire values of the estimates up to routing, fitted to the sign-off's extraction
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl
export PLACE_DENSITY = 0.74
export PRE_IO_PLACEMENT_TCL = $(LEVEL_DIR)/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(LEVEL_DIR)/unit_place.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/capture_release.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/repair_setup.tcl
export SCAN_CHAINS = 8
export SCAN_PARTITIONS = u_part_sw u_part_nw u_part_se u_part_ne
export STITCH_STRIP = 20
export SCAN_TAIL = 4
# Registers held through global placement besides the read capture flops:
# the output unit's in a corner beside the east pins, OUTPUT_BOX_HEIGHT um
# tall and OUTPUT_PIN_CLEARANCE um east of the south-east partition's
# row-copy pins, in columns OUTPUT_PITCH register widths apart, the output
# and spare registers nearest the pins, and the
# row copy's second data registers towards the east partitions in a box of
# RELAY_BOX um (width and height) west of the right pair
export OUTPUT_FIRST = u_output.m_t* u_output.spare*
export OUTPUT_REGISTERS = u_output.*
export OUTPUT_AWAY = u_output.west_* u_output.res_credit\[0\]* u_output.res_credit\[1\]*
# Registers of OUTPUT_AWAY that meet a west partition's pin are held beside
# it, over the pins' span and AWAY_MARGIN um on either side.
export AWAY_MARGIN = 40
export OUTPUT_BOX_HEIGHT = 260
export OUTPUT_PIN_CLEARANCE = 20
export OUTPUT_PITCH = 2
export RELAY_REGISTERS = u_dispatch.east_left_data*
export RELAY_BOX = 80 160

# Clock tree
export CLOCK_NAME = clk
export PRE_CTS_TCL = $(FLOW_DIR)/memory_clock_detach.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 160
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
# The memories hang on their own branch, which runs MEMORY_CLOCK_OFFSET ns
# ahead of the registers' mean at the slow corner after the tree, and the
# repair after the tree keeps a hold margin for their inputs. The routed
# layout ends about 0.1 ns below the aim, which the staging read needs.
export MEMORY_CLOCK_ROOT = sg13g2_buf_16
export MEMORY_CLOCK_LEAF = sg13g2_buf_8
export MEMORY_CLOCK_OFFSET = 1.15
export MEMORY_CLOCK_TOLERANCE = 0.05
# The branch leaves the register tree where the staging pairs' read capture
# flops' clock is driven at 1.0 ns or earlier, so that the read and the
# memories' inputs lose less to on-chip variation.
export MEMORY_CLOCK_TAP = 1.0
export HOLD_SLACK_MARGIN = 0.1
# Repair after the tree against the partition's real views. The budget
# model's ports fail there before routing, and a repair that starts with
# failing ends sizes every cell together and takes the area from the
# normalizers' paths, which then lose about 0.2 ns (runs/setup_margin.rst).
export CTS_PARTITION_MODEL = views

# Routing

# Global routing keeps no Metal5 in reserve, because the memory buses
# leave their channels on it and it has no cell pins.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_prepare.tcl
export ROUTE_METAL5_ADJUSTMENT = 0.0
export PARTITION_DIODE = sg13g2_antennanp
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
export DROP_SOURCE_LAYER = TopMetal2
export DROP_ACTIVITY = 0.2
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_MASTER).gds $(PARTITION_GDS)
