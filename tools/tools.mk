# Synthesis and layout tools

# synthesis
SYNTH_EXE ?= gatesyn
SYNTH_SCRIPT := $(ROOT)/tools/synth.tcl
SYNTH_CMD = $(SYNTH_EXE) $(SYNTH_SCRIPT)

# place and route, driven by the stock flow
PNR_EXE ?= /usr/local/bin/laypnr
PNR_CMD = $(PNR_EXE) -exit -no_init -threads $(NUM_CORES)
FLOW_TOOL_VARS = OPENROAD_EXE=$(PNR_EXE)

# tool versions for the stage signatures
TOOL_VERSIONS = $(shell $(SYNTH_EXE) --version 2>&1 | head -1; $(PNR_EXE) -version 2>&1 | head -1)
