# Synthesis and layout tools

# synthesis
SYNTH_EXE ?= gatesyn
SYNTH_SCRIPT := $(ROOT)/tools/synth.tcl
SYNTH_CMD = $(SYNTH_EXE) $(SYNTH_SCRIPT)

# Place and route, driven by the stock flow. The layout tool's default
# legalizer, run again on a placed design, moves the logic out of the memory
# channels (up to 560 um) for one new cell, so the hooks that legalize new
# cells use the diamond legalizer, which moves only those.
PNR_EXE ?= /usr/local/bin/laypnr
PNR_CMD = $(PNR_EXE) -exit -no_init -threads $(NUM_CORES)
FLOW_TOOL_VARS = OPENROAD_EXE=$(PNR_EXE) INCREMENTAL_PLACEMENT_ARGS=-use_diamond_legalizer

# Flat timing of the top runs in the layout tool, which reads the four
# partitions' parasitics about ten times faster than OpenSTA's sta.
TIMER_CMD = $(PNR_EXE) -exit -no_init -threads $(CHECK_THREADS)

# tool versions for the stage signatures
TOOL_VERSIONS = $(shell $(SYNTH_EXE) --version 2>&1 | head -1; $(PNR_EXE) -version 2>&1 | head -1)

# Equivalence of the final netlists with the RTL. Scan is compared in the
# functional mode alone: the scan outputs go from both designs, and the
# partitions' scan inputs at the top take the RTL's nets, since only the
# layout stitches the chains through them.
EQUIV_EXE ?= eqcheck
EQUIV_BUDGET_S ?= 600
EQUIV_CMD = $(PYTHON) $(ROOT)/tools/equiv.py --gatesyn $(SYNTH_EXE) --eqcheck $(EQUIV_EXE) \
  --synth-script $(SYNTH_SCRIPT) --threads $(CHECK_THREADS) --budget $(EQUIV_BUDGET_S) \
  --clocks clk --constants "scan_en=0 test_mode=0" --removed-ports scan_out --box-pins scan_in

# the layout tool's own netlist update, which the range gate ECO's stage
# sources to take on its target netlist
ECO_NETLIST_HOOK = $(ROOT)/tools/netlist_update.tcl
# the layout tool's setting that has the ECO's timing repair close every
# end within reach, not only the worst
ECO_REPAIR_HOOK = $(ROOT)/tools/repair_reachable.tcl
# the layout tool's repair of routed timing, which the ECO's stage after
# detailed routing sources
ECO_ROUTED_REPAIR_HOOK = $(ROOT)/tools/routed_repair.tcl
# the router's check of a finished layout's wires, which make
# router-reports runs on each route of the shipped top
ROUTER_CHECK_HOOK = $(ROOT)/tools/router_check.tcl
