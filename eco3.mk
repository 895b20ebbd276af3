# Reset gate ECO on release 2.2's layout

ECO3_BUILD := $(BUILD)/eco3
ECO3_SRC := $(ECO3_BUILD)/src
ECO3_PATCH := $(ROOT)/eco/reset_gate.patch
ECO3_CHANGED := sme_top.sv
ECO3_RTL := $(foreach file,$(ECO_RTL),$(if $(filter $(ECO3_CHANGED),$(notdir $(file))),$(ECO3_SRC)/rtl/$(notdir $(file)),$(file)))

.PHONY: eco3-src eco3-synth eco3-netlist eco3-finish eco3 handshake-check
eco3-src: $(ECO3_SRC)/stamp.done
eco3-synth: $(ECO3_BUILD)/synth/stamp.done

# Copy the sources with both earlier patches and apply the reset gate patch
$(ECO3_SRC)/stamp.sig: FORCE $(ECO2_SRC)/stamp.done
	@mkdir -p $(dir $@)
	@{ cat $(ECO2_SRC)/stamp.sig; sha256sum $(ECO3_PATCH); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi

$(ECO3_SRC)/stamp.done: $(ECO3_SRC)/stamp.sig
	@echo "== eco3: patched sources"
	rm -rf $(ECO3_SRC).new && cp -r $(ECO2_SRC) $(ECO3_SRC).new && rm -f $(ECO3_SRC).new/stamp.*
	patch -p1 -s -d $(ECO3_SRC).new < $(ECO3_PATCH)
	find $(ECO3_SRC).new -name '*.orig' -delete
	cp $(ECO3_SRC)/stamp.sig $(ECO3_SRC).new/ && rm -rf $(ECO3_SRC) && mv $(ECO3_SRC).new $(ECO3_SRC)
	@touch $@

# Synthesize the spine with all three patches and release 2.0's settings,
# for the sign-off's comparison with the resynthesized RTL
$(ECO3_BUILD)/synth/stamp.sig: FORCE $(ECO3_SRC)/stamp.done $(VIEWS)/views.done
	$(call signature,Synthesis,$(ROOT)/flow/sme_top/config.mk,$(ECO3_RTL) $(call flow_sdc,sme_top) $(SYNTH_SCRIPT) $(ROOT)/tools/tools.mk $(VIEWS)/sme_part_slow.lib)

$(ECO3_BUILD)/synth/stamp.done: $(ECO3_BUILD)/synth/stamp.sig
	@echo "== eco3: synthesis of the spine with all three patches"
	cd $(ECO3_BUILD)/synth && env SYNTH_TOP=sme_top SYNTH_FILES="$(ECO3_RTL)" \
	  SYNTH_SDC=$(call flow_sdc,sme_top) FLOW_SCAN_FREE=1 \
	  SYNTH_MACRO_LIBS="$(SRAM_SLOW_LIB) $(VIEWS)/sme_part_slow.lib" SYNTH_MACRO_LEFS="$(SRAM_LEF)" \
	  SYNTH_BLACKBOXES="sme_part" SYNTH_REPORTS=$(ECO3_BUILD)/synth \
	  SYNTH_NETLIST=$(ECO3_BUILD)/synth/sme_top.v \
	  $(SYNTH_CMD) > $(ECO3_BUILD)/synth/synth.log 2>&1 \
	  || { tail -30 $(ECO3_BUILD)/synth/synth.log; exit 1; }
	@cat $(ECO3_BUILD)/synth/synth_results.txt
	@touch $@

# The ECO's netlist: release 2.2's final netlist with each handshake gate's
# free input moved onto the raw reset's buffered net nearest the gate, and
# the table of the moves
ECO3_NETLIST := $(ECO3_BUILD)/netlist
$(ECO3_NETLIST)/stamp.sig: FORCE $(ECO2_BUILD)/stamps/finish.done
	@mkdir -p $(dir $@)
	@sha256sum $(ECO2_RESULTS)/6_final.v $(ECO2_RESULTS)/6_final.def $(ECO2_NETLIST)/moves.tsv \
	  $(ROOT)/scripts/eco_reset_gate.py $(ROOT)/scripts/eco_handshake.py | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi

$(ECO3_NETLIST)/stamp.done: $(ECO3_NETLIST)/stamp.sig
	@echo "== eco3: netlist"
	$(PYTHON) $(ROOT)/scripts/eco_reset_gate.py --start $(ECO2_RESULTS)/6_final.v --def $(ECO2_RESULTS)/6_final.def \
	  --gates $(ECO2_NETLIST)/moves.tsv --out $(ECO3_NETLIST)/sme_top.v --moves $(ECO3_NETLIST)/moves.tsv
	@touch $@
eco3-netlist: $(ECO3_NETLIST)/stamp.done

# Move the same pins on release 2.2's routed database and route the changed
# nets alone, every other net's wires held, then write the flow variant's
# final database, netlist, parasitics and GDS. Nothing is repaired.
ECO3_RESULTS := $(BUILD)/sme_top/results/ihp-sg13g2/sme_top/eco3
ECO3_REPORTS := $(BUILD)/sme_top/reports/ihp-sg13g2/sme_top/eco3
ECO3_FLOW = $(call FLOW,sme_top) FLOW_VARIANT=eco3
$(ECO3_BUILD)/stamps/route.sig: FORCE $(ECO3_NETLIST)/stamp.done
	@mkdir -p $(dir $@)
	@{ echo "$(TOOL_VERSIONS)"; $(call STAGE_SECTION,Routing,$(ROOT)/flow/sme_top/config.mk); \
	  sha256sum $(ECO2_RESULTS)/6_final.odb $(ECO2_RESULTS)/6_final.sdc $(ECO3_NETLIST)/moves.tsv \
	  $(ROOT)/flow/pin_move_stage.tcl $(ROOT)/flow/eco_repair.tcl $(ROOT)/flow/fastroute.tcl $(PART_VIEWS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi

$(ECO3_BUILD)/stamps/route.done: $(ECO3_BUILD)/stamps/route.sig
	@echo "== eco3: pin moves and route"
	rm -rf $(ECO3_RESULTS) $(ECO3_REPORTS) && mkdir -p $(ECO3_RESULTS) $(ECO3_REPORTS)
	cp $(ECO2_RESULTS)/6_final.odb $(ECO3_RESULTS)/6_0_start.odb
	cp $(ECO2_RESULTS)/6_final.sdc $(ECO3_RESULTS)/6_0_start.sdc
	$(ECO3_FLOW) PARTITION_MODEL=views ECO_STAGE=eco3 ECO_MOVES=$(ECO3_NETLIST)/moves.tsv ECO_FREE= \
	  RUN_SCRIPT=$(ROOT)/flow/pin_move_stage.tcl RUN_LOG_NAME_STEM=6_0_eco3 run
	@cat $(ECO3_REPORTS)/6_0_eco3_summary.txt
	@touch $@

$(ECO3_BUILD)/stamps/finish.done: $(ECO3_BUILD)/stamps/route.done $(PART_VIEWS)
	@echo "== eco3: finish"
	cp $(ECO3_RESULTS)/6_1_fill.sdc $(ECO3_RESULTS)/5_route.sdc
	$(ECO3_FLOW) PARTITION_MODEL=views do-6_final.sdc do-6_report do-gds
	@touch $@
eco3-finish: $(ECO3_BUILD)/stamps/finish.done

# The ECO's layout with the patched sources and their synthesis, which its
# sign-off configurations read as the design and files.synth
eco3: eco3-finish eco3-synth

# Check that the rebuilt handshake ECO layout, release 2.2's routed top, is
# byte for byte the layout that this check's table records.
handshake-check: eco2
	@grep -v '^#' $(ROOT)/eco/handshake.sha256 | (cd $(ROOT) && sha256sum -c) \
	  && echo "handshake-check: the rebuilt handshake ECO layout equals release 2.2's"

# Prove the ECO's netlist, as written and as the layout's final netlist,
# equal to the RTL with all three patches, the partition a black box. With
# ECO3_EQUIV_WRITTEN=0 the layout's alone is proved.
ECO3_EQUIV_WRITTEN ?= 1
.PHONY: eco3-equiv
eco3_equiv = $(EQUIV_CMD) --top sme_top --netlist $(1) \
  --flow-synth $(ECO3_BUILD)/synth/sme_top.v --rtl "$(ECO3_RTL)" --sdc $(ROOT)/constraints/sme_top_func.sdc \
  --macro-libs "$(SRAM_SLOW_LIB) $(VIEWS)/sme_part_slow.lib" --macro-lefs "$(SRAM_LEF)" --boxes sme_part \
  --out $(BUILD)/equiv/$(2)
eco3-equiv: $(ECO3_BUILD)/stamps/finish.done $(ECO3_BUILD)/synth/stamp.done
	@failed=0; proofs=1; \
	if [ $(ECO3_EQUIV_WRITTEN) = 1 ]; then \
	  proofs=2; $(call eco3_equiv,$(ECO3_NETLIST)/sme_top.v,sme_top_eco3_written) || failed=$$((failed + 1)); \
	fi; \
	$(call eco3_equiv,$(ECO3_RESULTS)/6_final.v,sme_top_eco3) || failed=$$((failed + 1)); \
	echo "eco3-equiv: $$((proofs - failed)) passed, $$failed failed"; [ $$failed -eq 0 ]

# Compare the ECO's GDS with release 2.2's on every layer below Metal1,
# contacts included
.PHONY: eco3-layers
eco3-layers: $(ECO3_BUILD)/stamps/finish.done
	@mkdir -p $(BUILD)/checks/eco3_layers
	$(PYTHON) $(ROOT)/scripts/layer_compare.py --start $(ECO2_RESULTS)/6_final.gds \
	  --changed $(ECO3_RESULTS)/6_final.gds --threads $(CHECK_THREADS) --report $(BUILD)/checks/eco3_layers/layers.tsv

# The three handshake paths and each path group's worst setup slack at the
# slow corner, in the flow's final extraction and in the sign-off's, at both
# clocks. Each handshake must keep PORT_PATHS_FLOOR at 5.555 ns.
ECO3_SIGNOFF_RUN ?= $(BUILD)/signoff/sme_top_eco3
ECO3_SIGNOFF_RUN_180 ?= $(BUILD)/signoff/sme_top_eco3_180
.PHONY: eco3-ports
eco3-ports: $(ECO3_BUILD)/stamps/finish.done
	@rm -rf $(BUILD)/checks/port_paths && mkdir -p $(BUILD)/checks/port_paths
	@failed=0; runs=0; \
	for run in eco3_flow:$(ECO3_RESULTS)/6_final.v:$(ECO3_RESULTS)/6_final_slow.spef \
	    eco3_signoff:$(ECO3_SIGNOFF_RUN)/layout/final.v:$(ECO3_SIGNOFF_RUN)/parasitics/slow_1p08V_125C.spef \
	    eco3_signoff_180:$(ECO3_SIGNOFF_RUN_180)/layout/final.v:$(ECO3_SIGNOFF_RUN_180)/parasitics/slow_1p08V_125C.spef; do \
	  name=$${run%%:*}; files=$${run#*:}; netlist=$${files%%:*}; spef=$${files#*:}; \
	  for sdc in sme_top_func sme_top_180_func; do \
	    case $$name in *signoff) [ $$sdc = sme_top_func ] || continue ;; *signoff_180) [ $$sdc = sme_top_180_func ] || continue ;; esac; \
	    floor=-100; [ $$sdc = sme_top_180_func ] && floor=$(PORT_PATHS_FLOOR); \
	    runs=$$((runs + 1)); \
	    $(call port_paths_run,$$netlist,$$spef,$$sdc,$${name}_$$sdc,$$floor) || failed=$$((failed + 1)); \
	    echo "== $$name at $$sdc, floor $$floor ns"; \
	    grep -E '^port_paths: ' $(BUILD)/checks/port_paths/$${name}_$$sdc.log || tail -3 $(BUILD)/checks/port_paths/$${name}_$$sdc.log; \
	  done; \
	done; \
	echo "eco3-ports: $$((runs - failed)) passed, $$failed failed"; [ $$failed -eq 0 ]

# scan chains and the four-state reset check of release 2.3's top
.PHONY: eco3-scan-flush eco3-four-state-reset eco3-views eco3-congestion eco3-signoff-ci
eco3-scan-flush: $(ECO3_BUILD)/stamps/finish.done
	$(PYTHON) scripts/scan_flush.py --threads $(CHECK_THREADS) --netlist sme_top=$(ECO3_RESULTS)/6_final.v \
	  --out $(BUILD)/checks/scan_flush_eco3

eco3-four-state-reset: eco3-src
	THREADS=$(CHECK_THREADS) scripts/four_state.sh --out $(BUILD)/checks/four_state_eco3 \
	  $(foreach file,$(sort $(ECO_CHANGED) $(ECO3_CHANGED)),--replace rtl/$(file)=$(ECO3_SRC)/rtl/$(file))

# hand-off views of release 2.3's top from its sign-off runs and the flow variant
eco3-views:
	$(MAKE) --no-print-directory views SIGNOFF_RUN_TOP=$(ECO3_SIGNOFF_RUN) \
	  SIGNOFF_RUN_TOP_180=$(ECO3_SIGNOFF_RUN_180) TOP_RESULTS=$(ECO3_RESULTS) \
	  TOP_RESULTS_KEY=build/sme_top/results/ihp-sg13g2/sme_top/eco3

# Global-route overflow of release 2.3's top and its predecessors on equal
# terms, each routed again globally from its placement. Its count may not
# exceed the figure of its row in signoff/pending.
eco3-congestion: eco3
	@for variant in base eco eco2 eco3; do \
	  $(call FLOW,sme_top) FLOW_VARIANT=$$variant CONGESTION_DB=6_final.odb CONGESTION_SDC=6_final.sdc \
	    CONGESTION_NAME=congestion RUN_SCRIPT=$(ROOT)/flow/eco_congestion.tcl RUN_LOG_NAME_STEM=congestion run \
	    > /dev/null || exit 1; \
	  echo "eco3-congestion $$variant: $$(cat $(BUILD)/sme_top/reports/ihp-sg13g2/sme_top/$$variant/congestion.txt)"; \
	done
	@count=$$(sed -n 's/^global_route_overflow_edges //p' $(ECO3_REPORTS)/congestion.txt); \
	listed=$$(awk '$$1 == "global-route-overflow-sme_top_eco3" { print $$2 }' $(PENDING)); \
	if [ -z "$$count" ]; then echo "FAIL eco3-congestion: no count in $(ECO3_REPORTS)/congestion.txt"; exit 1; \
	elif [ "$$count" -eq 0 ]; then echo "PASS eco3-congestion: no overflow"; \
	elif [ -n "$$listed" ] && [ "$$count" -le "$$listed" ]; then echo "KNOWN eco3-congestion: $$count gcell edges, pending at $$listed"; \
	else echo "FAIL eco3-congestion: $$count gcell edges, pending at $${listed:-none}"; exit 1; fi

# the sign-off groups of release 2.3's configurations that need only the
# sources
eco3-signoff-ci: eco3-src
	$(SIGNOFF) run signoff/sme_top_eco3.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff-ci/sme_top_eco3
	$(SIGNOFF) run signoff/sme_top_eco3_180.toml --only lock,design --out $(BUILD)/signoff-ci/sme_top_eco3_180

# The route checks of release 2.3's top, under its own name, on the ECO's
# final database and the router's report of the ECO's route. Each net that
# the ECO did not change keeps release 2.2's wires. ECO3_ROUTE_DRC names
# another report, relative to the variant's reports, to see the check fail.
ECO3_ROUTE_DRC ?= 6_0_eco3_drc.rpt
.PHONY: eco3-route-check
eco3-route-check: $(ECO3_BUILD)/stamps/finish.done
	@$(ECO3_FLOW) PARTITION_MODEL=views PENDING_LIST=$(PENDING) ROUTE_CHECK_NAME=sme_top_eco3 \
	  ROUTE_CHECK_DB=6_final.odb ROUTE_CHECK_DRC=$(ECO3_ROUTE_DRC) RUN_SCRIPT=$(ROOT)/flow/check_route.tcl \
	  RUN_LOG_NAME_STEM=6_check run > /dev/null 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|KNOWN|SKIP|Route checks|No pending|Error)' $(BUILD)/sme_top/logs/ihp-sg13g2/sme_top/eco3/6_check.log; exit $$status
