# Handshake ECO on release 2.1's layout

ECO2_BUILD := $(BUILD)/eco2
ECO2_SRC := $(ECO2_BUILD)/src
ECO2_PATCH := $(ROOT)/eco/handshake.patch
ECO2_RTL := $(foreach file,$(ECO_RTL),$(if $(filter sme_top.sv,$(notdir $(file))),$(ECO2_SRC)/rtl/sme_top.sv,$(file)))

.PHONY: eco2-src eco2-synth eco2-netlist eco2-finish eco2
eco2-src: $(ECO2_SRC)/stamp.done
eco2-synth: $(ECO2_BUILD)/synth/stamp.done

# Copy the range gate's patched sources and apply the handshake patch. The
# model and its cases stay the range gate's, since no port changes at a
# clock edge.
$(ECO2_SRC)/stamp.sig: FORCE $(ECO_SRC)/stamp.done
	@mkdir -p $(dir $@)
	@{ cat $(ECO_SRC)/stamp.sig; sha256sum $(ECO2_PATCH); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi

$(ECO2_SRC)/stamp.done: $(ECO2_SRC)/stamp.sig
	@echo "== eco2: patched sources"
	rm -rf $(ECO2_SRC).new && cp -r $(ECO_SRC) $(ECO2_SRC).new && rm -f $(ECO2_SRC).new/stamp.*
	patch -p1 -s -d $(ECO2_SRC).new < $(ECO2_PATCH)
	find $(ECO2_SRC).new -name '*.orig' -delete
	cp $(ECO2_SRC)/stamp.sig $(ECO2_SRC).new/ && rm -rf $(ECO2_SRC) && mv $(ECO2_SRC).new $(ECO2_SRC)
	@touch $@

# Synthesize the spine with both patches and release 2.0's settings, for
# the sign-off's comparison with the resynthesized RTL
$(ECO2_BUILD)/synth/stamp.sig: FORCE $(ECO2_SRC)/stamp.done $(VIEWS)/views.done
	$(call signature,Synthesis,$(ROOT)/flow/sme_top/config.mk,$(ECO2_RTL) $(call flow_sdc,sme_top) $(SYNTH_SCRIPT) $(ROOT)/tools/tools.mk $(VIEWS)/sme_part_slow.lib)

$(ECO2_BUILD)/synth/stamp.done: $(ECO2_BUILD)/synth/stamp.sig
	@echo "== eco2: synthesis of the spine with both patches"
	cd $(ECO2_BUILD)/synth && env SYNTH_TOP=sme_top SYNTH_FILES="$(ECO2_RTL)" \
	  SYNTH_SDC=$(call flow_sdc,sme_top) FLOW_SCAN_FREE=1 \
	  SYNTH_MACRO_LIBS="$(SRAM_SLOW_LIB) $(VIEWS)/sme_part_slow.lib" SYNTH_MACRO_LEFS="$(SRAM_LEF)" \
	  SYNTH_BLACKBOXES="sme_part" SYNTH_REPORTS=$(ECO2_BUILD)/synth \
	  SYNTH_NETLIST=$(ECO2_BUILD)/synth/sme_top.v \
	  $(SYNTH_CMD) > $(ECO2_BUILD)/synth/synth.log 2>&1 \
	  || { tail -30 $(ECO2_BUILD)/synth/synth.log; exit 1; }
	@cat $(ECO2_BUILD)/synth/synth_results.txt
	@touch $@

# The ECO's netlist: release 2.1's final netlist with the three gate
# inputs moved off the reset tree, and the table of the moves
ECO2_NETLIST := $(ECO2_BUILD)/netlist
$(ECO2_NETLIST)/stamp.sig: FORCE $(ECO_BUILD)/stamps/finish.done
	@mkdir -p $(dir $@)
	@sha256sum $(ECO_RESULTS)/6_final.v $(ROOT)/scripts/eco_handshake.py | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi

$(ECO2_NETLIST)/stamp.done: $(ECO2_NETLIST)/stamp.sig
	@echo "== eco2: netlist"
	$(PYTHON) $(ROOT)/scripts/eco_handshake.py --start $(ECO_RESULTS)/6_final.v \
	  --out $(ECO2_NETLIST)/sme_top.v --moves $(ECO2_NETLIST)/moves.tsv
	@touch $@
eco2-netlist: $(ECO2_NETLIST)/stamp.done

# Move the same pins on release 2.1's routed database and route the changed
# nets alone, every other net's wires held, then write the flow variant's
# final database, netlist, parasitics and GDS. Nothing is repaired.
ECO2_RESULTS := $(BUILD)/sme_top/results/ihp-sg13g2/sme_top/eco2
ECO2_REPORTS := $(BUILD)/sme_top/reports/ihp-sg13g2/sme_top/eco2
ECO2_FLOW = $(call FLOW,sme_top) FLOW_VARIANT=eco2
# nets beside the changed ones that the router may move, none by default
ECO2_FREE ?=
$(ECO2_BUILD)/stamps/route.sig: FORCE $(ECO2_NETLIST)/stamp.done
	@mkdir -p $(dir $@)
	@{ echo "$(TOOL_VERSIONS) free $(ECO2_FREE)"; $(call STAGE_SECTION,Routing,$(ROOT)/flow/sme_top/config.mk); \
	  sha256sum $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.sdc $(ECO2_NETLIST)/moves.tsv \
	  $(ROOT)/flow/pin_move_stage.tcl $(ROOT)/flow/eco_repair.tcl $(ROOT)/flow/fastroute.tcl $(PART_VIEWS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi

$(ECO2_BUILD)/stamps/route.done: $(ECO2_BUILD)/stamps/route.sig
	@echo "== eco2: pin moves and route"
	rm -rf $(ECO2_RESULTS) $(ECO2_REPORTS) && mkdir -p $(ECO2_RESULTS) $(ECO2_REPORTS)
	cp $(ECO_RESULTS)/6_final.odb $(ECO2_RESULTS)/6_0_start.odb
	cp $(ECO_RESULTS)/6_final.sdc $(ECO2_RESULTS)/6_0_start.sdc
	$(ECO2_FLOW) PARTITION_MODEL=views ECO_STAGE=eco2 ECO_MOVES=$(ECO2_NETLIST)/moves.tsv ECO_FREE="$(ECO2_FREE)" \
	  RUN_SCRIPT=$(ROOT)/flow/pin_move_stage.tcl RUN_LOG_NAME_STEM=6_0_eco2 run
	@cat $(ECO2_REPORTS)/6_0_eco2_summary.txt
	@touch $@

$(ECO2_BUILD)/stamps/finish.done: $(ECO2_BUILD)/stamps/route.done $(PART_VIEWS)
	@echo "== eco2: finish"
	cp $(ECO2_RESULTS)/6_1_fill.sdc $(ECO2_RESULTS)/5_route.sdc
	$(ECO2_FLOW) PARTITION_MODEL=views do-6_final.sdc do-6_report do-gds
	@touch $@
eco2-finish: $(ECO2_BUILD)/stamps/finish.done

# The ECO's layout with the patched sources and their synthesis, which its
# sign-off configurations read as the design and files.synth
eco2: eco2-finish eco2-synth

# Prove the ECO's netlist, as written and as the layout's final netlist,
# equal to the RTL with both patches, the partition a black box. With
# ECO2_EQUIV_WRITTEN=0 the layout's alone is proved.
ECO2_EQUIV_WRITTEN ?= 1
.PHONY: eco2-equiv
eco2_equiv = $(EQUIV_CMD) --top sme_top --netlist $(1) \
  --flow-synth $(ECO2_BUILD)/synth/sme_top.v --rtl "$(ECO2_RTL)" --sdc $(ROOT)/constraints/sme_top_func.sdc \
  --macro-libs "$(SRAM_SLOW_LIB) $(VIEWS)/sme_part_slow.lib" --macro-lefs "$(SRAM_LEF)" --boxes sme_part \
  --out $(BUILD)/equiv/$(2)
eco2-equiv: $(ECO2_BUILD)/stamps/finish.done $(ECO2_BUILD)/synth/stamp.done
	@failed=0; proofs=1; \
	if [ $(ECO2_EQUIV_WRITTEN) = 1 ]; then \
	  proofs=2; $(call eco2_equiv,$(ECO2_NETLIST)/sme_top.v,sme_top_eco2_written) || failed=$$((failed + 1)); \
	fi; \
	$(call eco2_equiv,$(ECO2_RESULTS)/6_final.v,sme_top_eco2) || failed=$$((failed + 1)); \
	echo "eco2-equiv: $$((proofs - failed)) passed, $$failed failed"; [ $$failed -eq 0 ]

# Compare the ECO's GDS with release 2.1's on every layer below Metal1,
# contacts included. LAYER_MOVE=CELL compares a copy of release 2.1's GDS
# with one instance of that cell moved instead, which shows the check
# failing.
LAYER_MOVE ?=
.PHONY: eco2-layers
eco2-layers: $(ECO2_BUILD)/stamps/finish.done
	@mkdir -p $(BUILD)/checks/eco2_layers
ifeq ($(LAYER_MOVE),)
	$(PYTHON) $(ROOT)/scripts/layer_compare.py --start $(ECO_RESULTS)/6_final.gds \
	  --changed $(ECO2_RESULTS)/6_final.gds --threads $(CHECK_THREADS) --report $(BUILD)/checks/eco2_layers/layers.tsv
else
	$(PYTHON) $(ROOT)/scripts/layer_compare.py --start $(ECO_RESULTS)/6_final.gds \
	  --changed $(BUILD)/checks/eco2_layers/moved.gds --move $(LAYER_MOVE)
	$(PYTHON) $(ROOT)/scripts/layer_compare.py --start $(ECO_RESULTS)/6_final.gds \
	  --changed $(BUILD)/checks/eco2_layers/moved.gds --threads $(CHECK_THREADS)
endif

# Check that the rebuilt range gate layout, release 2.1's routed top, is
# byte for byte the layout that release 2.1's run signoff-9 signed off.
.PHONY: range-check
range-check: eco
	@grep -v '^#' $(ROOT)/eco/range.sha256 | (cd $(ROOT) && sha256sum -c) \
	  && echo "range-check: the rebuilt range gate layout equals release 2.1's (signoff-9)"

# The three handshake paths and each path group's worst setup slack at the
# slow corner, in the flow's final extraction and in the sign-off's, at
# both clocks, for release 2.1's layout and the ECO's. Each handshake of the
# ECO must keep PORT_PATHS_FLOOR at 5.555 ns.
PORT_PATHS_FLOOR ?= 0.2
ECO2_SIGNOFF_RUN ?= $(BUILD)/signoff/sme_top_eco2
ECO2_SIGNOFF_RUN_180 ?= $(BUILD)/signoff/sme_top_eco2_180
port_paths_run = PORT_PATHS_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_SLOW_LIB) $(VIEWS)/sme_part_slow.lib" \
  PORT_PATHS_NETLIST=$(1) PORT_PATHS_SPEF=$(2) PORT_PATHS_SDC=$(ROOT)/constraints/$(3).sdc \
  PORT_PATHS_OUT=$(BUILD)/checks/port_paths/$(4).tsv PORT_PATHS_FLOOR=$(5) FLOW_SCAN_FREE=0 \
  $(TIMER_CMD) $(ROOT)/scripts/port_paths.tcl > $(BUILD)/checks/port_paths/$(4).log 2>&1
.PHONY: eco2-ports
ECO2_PORT_RUNS = start_flow:$(ECO_RESULTS)/6_final.v:$(ECO_RESULTS)/6_final_slow.spef \
  eco2_flow:$(ECO2_RESULTS)/6_final.v:$(ECO2_RESULTS)/6_final_slow.spef
eco2-ports: $(ECO2_BUILD)/stamps/finish.done
	@rm -rf $(BUILD)/checks/port_paths && mkdir -p $(BUILD)/checks/port_paths
	@failed=0; runs=0; \
	for run in $(ECO2_PORT_RUNS) eco2_signoff:$(ECO2_SIGNOFF_RUN)/layout/final.v:$(ECO2_SIGNOFF_RUN)/parasitics/slow_1p08V_125C.spef \
	    eco2_signoff_180:$(ECO2_SIGNOFF_RUN_180)/layout/final.v:$(ECO2_SIGNOFF_RUN_180)/parasitics/slow_1p08V_125C.spef; do \
	  name=$${run%%:*}; files=$${run#*:}; netlist=$${files%%:*}; spef=$${files#*:}; \
	  for sdc in sme_top_func sme_top_180_func; do \
	    case $$name in *signoff) [ $$sdc = sme_top_func ] || continue ;; *signoff_180) [ $$sdc = sme_top_180_func ] || continue ;; esac; \
	    floor=-100; case $$name.$$sdc in eco2*.sme_top_180_func) floor=$(PORT_PATHS_FLOOR) ;; esac; \
	    runs=$$((runs + 1)); \
	    $(call port_paths_run,$$netlist,$$spef,$$sdc,$${name}_$$sdc,$$floor) || failed=$$((failed + 1)); \
	    echo "== $$name at $$sdc, floor $$floor ns"; \
	    grep -E '^port_paths: ' $(BUILD)/checks/port_paths/$${name}_$$sdc.log || tail -3 $(BUILD)/checks/port_paths/$${name}_$$sdc.log; \
	  done; \
	done; \
	echo "eco2-ports: $$((runs - failed)) passed, $$failed failed"; [ $$failed -eq 0 ]

# scan chains of the partition and the ECO'd top
.PHONY: eco2-scan-flush eco2-four-state-reset eco2-views eco2-congestion eco2-signoff-ci
eco2-scan-flush: $(ECO2_BUILD)/stamps/finish.done
	$(PYTHON) scripts/scan_flush.py --threads $(CHECK_THREADS) --netlist sme_top=$(ECO2_RESULTS)/6_final.v \
	  --out $(BUILD)/checks/scan_flush_eco2

# the four-state reset check on the RTL with both patches
eco2-four-state-reset: eco2-src
	THREADS=$(CHECK_THREADS) scripts/four_state.sh --out $(BUILD)/checks/four_state_eco2 \
	  $(foreach file,$(ECO_CHANGED),--replace rtl/$(file)=$(ECO2_SRC)/rtl/$(file))

# hand-off views of the ECO'd top from its sign-off runs and the flow variant
eco2-views:
	$(MAKE) --no-print-directory views SIGNOFF_RUN_TOP=$(ECO2_SIGNOFF_RUN) \
	  SIGNOFF_RUN_TOP_180=$(ECO2_SIGNOFF_RUN_180) TOP_RESULTS=$(ECO2_RESULTS) \
	  TOP_RESULTS_KEY=build/sme_top/results/ihp-sg13g2/sme_top/eco2

# Global-route overflow of release 2.0's, release 2.1's and the ECO's
# layouts on equal terms, each routed again globally from its placement
eco2-congestion: eco2
	@for variant in base eco eco2; do \
	  $(call FLOW,sme_top) FLOW_VARIANT=$$variant CONGESTION_DB=6_final.odb CONGESTION_SDC=6_final.sdc \
	    CONGESTION_NAME=congestion RUN_SCRIPT=$(ROOT)/flow/eco_congestion.tcl RUN_LOG_NAME_STEM=congestion run \
	    > /dev/null || exit 1; \
	  echo "eco2-congestion $$variant: $$(cat $(BUILD)/sme_top/reports/ihp-sg13g2/sme_top/$$variant/congestion.txt)"; \
	done

# the sign-off groups of the ECO's configurations that need only the sources
eco2-signoff-ci: eco2-src
	$(SIGNOFF) run signoff/sme_top_eco2.toml --only lock,design,bench --out $(BUILD)/signoff-ci/sme_top_eco2
	$(SIGNOFF) run signoff/sme_top_eco2_180.toml --only lock,design --out $(BUILD)/signoff-ci/sme_top_eco2_180

# The reset ports check on release 2.2's layout with the flow's extraction,
# where each handshake falls after the unit behind it
.PHONY: eco2-reset-ports
eco2-reset-ports: $(ECO2_BUILD)/stamps/finish.done
	$(MAKE) --no-print-directory reset-ports RESET_PORTS_VARIANT=eco2 RESET_PORTS_SPEF_DIR=$(ECO2_RESULTS)
