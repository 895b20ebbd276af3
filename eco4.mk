# Reset delay ECO on release 2.3's layout

ECO4_BUILD := $(BUILD)/eco4
ECO4_SRC := $(ECO4_BUILD)/src
ECO4_PATCH := $(ROOT)/eco/reset_delay.patch
ECO4_RTL := $(foreach file,$(ECO3_RTL),$(if $(filter sme_top.sv,$(notdir $(file))),$(ECO4_SRC)/rtl/sme_top.sv,$(file)))

.PHONY: eco4-src eco4-synth eco4-netlist eco4-finish eco4
eco4-src: $(ECO4_SRC)/stamp.done
eco4-synth: $(ECO4_BUILD)/synth/stamp.done

# Copy the sources with the three earlier patches and apply the reset delay
# patch
$(ECO4_SRC)/stamp.sig: FORCE $(ECO3_SRC)/stamp.done
	@mkdir -p $(dir $@)
	@{ cat $(ECO3_SRC)/stamp.sig; sha256sum $(ECO4_PATCH); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi

$(ECO4_SRC)/stamp.done: $(ECO4_SRC)/stamp.sig
	@echo "== eco4: patched sources"
	rm -rf $(ECO4_SRC).new && cp -r $(ECO3_SRC) $(ECO4_SRC).new && rm -f $(ECO4_SRC).new/stamp.*
	patch -p1 -s -d $(ECO4_SRC).new < $(ECO4_PATCH)
	find $(ECO4_SRC).new -name '*.orig' -delete
	cp $(ECO4_SRC)/stamp.sig $(ECO4_SRC).new/ && rm -rf $(ECO4_SRC) && mv $(ECO4_SRC).new $(ECO4_SRC)
	@touch $@

# Synthesize the spine with all four patches and release 2.0's settings,
# for the sign-off's comparison with the resynthesized RTL
$(ECO4_BUILD)/synth/stamp.sig: FORCE $(ECO4_SRC)/stamp.done $(VIEWS)/views.done
	$(call signature,Synthesis,$(ROOT)/flow/sme_top/config.mk,$(ECO4_RTL) $(call flow_sdc,sme_top) $(SYNTH_SCRIPT) $(ROOT)/tools/tools.mk $(VIEWS)/sme_part_slow.lib)

$(ECO4_BUILD)/synth/stamp.done: $(ECO4_BUILD)/synth/stamp.sig
	@echo "== eco4: synthesis of the spine with all four patches"
	cd $(ECO4_BUILD)/synth && env SYNTH_TOP=sme_top SYNTH_FILES="$(ECO4_RTL)" \
	  SYNTH_SDC=$(call flow_sdc,sme_top) FLOW_SCAN_FREE=1 \
	  SYNTH_MACRO_LIBS="$(SRAM_SLOW_LIB) $(VIEWS)/sme_part_slow.lib" SYNTH_MACRO_LEFS="$(SRAM_LEF)" \
	  SYNTH_BLACKBOXES="sme_part" SYNTH_REPORTS=$(ECO4_BUILD)/synth \
	  SYNTH_NETLIST=$(ECO4_BUILD)/synth/sme_top.v \
	  $(SYNTH_CMD) > $(ECO4_BUILD)/synth/synth.log 2>&1 \
	  || { tail -30 $(ECO4_BUILD)/synth/synth.log; exit 1; }
	@cat $(ECO4_BUILD)/synth/synth_results.txt
	@touch $@

# The ECO's netlist: release 2.3's final netlist with the synthesized delay
# cells ahead of the synchronizer's pins on the raw reset, and the tables
# of the new cells and the pin moves
ECO4_NETLIST := $(ECO4_BUILD)/netlist
$(ECO4_NETLIST)/stamp.sig: FORCE $(ECO3_BUILD)/stamps/finish.done $(ECO4_BUILD)/synth/stamp.done
	@mkdir -p $(dir $@)
	@sha256sum $(ECO3_RESULTS)/6_final.v $(ECO4_BUILD)/synth/sme_top.v \
	  $(ROOT)/scripts/eco_reset_delay.py $(ROOT)/scripts/eco_handshake.py | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi

$(ECO4_NETLIST)/stamp.done: $(ECO4_NETLIST)/stamp.sig
	@echo "== eco4: netlist"
	$(PYTHON) $(ROOT)/scripts/eco_reset_delay.py --start $(ECO3_RESULTS)/6_final.v --synth $(ECO4_BUILD)/synth/sme_top.v \
	  --out $(ECO4_NETLIST)/sme_top.v --cells $(ECO4_NETLIST)/cells.tsv --moves $(ECO4_NETLIST)/moves.tsv
	@touch $@
eco4-netlist: $(ECO4_NETLIST)/stamp.done

# Place the delay cells on filler beside the raw reset's trunk of release
# 2.3's routed database, move the pins and route the changed nets alone,
# every other net's wires held, then write the flow variant's final
# database, netlist, parasitics and GDS. Nothing is repaired.
ECO4_RESULTS := $(BUILD)/sme_top/results/ihp-sg13g2/sme_top/eco4
ECO4_REPORTS := $(BUILD)/sme_top/reports/ihp-sg13g2/sme_top/eco4
ECO4_FLOW = $(call FLOW,sme_top) FLOW_VARIANT=eco4
$(ECO4_BUILD)/stamps/route.sig: FORCE $(ECO4_NETLIST)/stamp.done
	@mkdir -p $(dir $@)
	@{ echo "$(TOOL_VERSIONS)"; $(call STAGE_SECTION,Routing,$(ROOT)/flow/sme_top/config.mk); \
	  sha256sum $(ECO3_RESULTS)/6_final.odb $(ECO3_RESULTS)/6_final.sdc $(ECO4_NETLIST)/cells.tsv $(ECO4_NETLIST)/moves.tsv \
	  $(call flow_sdc,sme_top) $(ROOT)/flow/cell_add_stage.tcl $(ROOT)/flow/eco_repair.tcl $(ROOT)/flow/fastroute.tcl $(PART_VIEWS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi

$(ECO4_BUILD)/stamps/route.done: $(ECO4_BUILD)/stamps/route.sig
	@echo "== eco4: delay cells and route"
	rm -rf $(ECO4_RESULTS) $(ECO4_REPORTS) && mkdir -p $(ECO4_RESULTS) $(ECO4_REPORTS)
	cp $(ECO3_RESULTS)/6_final.odb $(ECO4_RESULTS)/6_0_start.odb
	cp $(ECO3_RESULTS)/6_final.sdc $(ECO4_RESULTS)/6_0_start.sdc
	$(ECO4_FLOW) PARTITION_MODEL=views ECO_STAGE=eco4 ECO_CELLS=$(ECO4_NETLIST)/cells.tsv ECO_MOVES=$(ECO4_NETLIST)/moves.tsv \
	  RUN_SCRIPT=$(ROOT)/flow/cell_add_stage.tcl RUN_LOG_NAME_STEM=6_0_eco4 run
	@cat $(ECO4_REPORTS)/6_0_eco4_summary.txt
	@touch $@

$(ECO4_BUILD)/stamps/finish.done: $(ECO4_BUILD)/stamps/route.done $(PART_VIEWS)
	@echo "== eco4: finish"
	cp $(ECO4_RESULTS)/6_1_fill.sdc $(ECO4_RESULTS)/5_route.sdc
	$(ECO4_FLOW) PARTITION_MODEL=views do-6_final.sdc do-6_report do-gds
	@touch $@
eco4-finish: $(ECO4_BUILD)/stamps/finish.done

# The ECO's layout with the patched sources and their synthesis, which its
# sign-off configurations read as the design and files.synth
eco4: eco4-finish eco4-synth

# Check that the rebuilt reset gate ECO layout, release 2.3's routed top, is
# byte for byte the layout that this check's table records.
reset-gate-check: eco3
	@grep -v '^#' $(ROOT)/eco/reset_gate.sha256 | (cd $(ROOT) && sha256sum -c) \
	  && echo "reset-gate-check: the rebuilt reset gate ECO layout equals release 2.3's"

# Prove the ECO's netlist, as written and as the layout's final netlist,
# equal to the RTL with all four patches, the partition a black box. With
# ECO4_EQUIV_WRITTEN=0 the layout's alone is proved.
ECO4_EQUIV_WRITTEN ?= 1
.PHONY: eco4-equiv reset-gate-check
eco4_equiv = $(EQUIV_CMD) --top sme_top --netlist $(1) \
  --flow-synth $(ECO4_BUILD)/synth/sme_top.v --rtl "$(ECO4_RTL)" --sdc $(ROOT)/constraints/sme_top_func.sdc \
  --macro-libs "$(SRAM_SLOW_LIB) $(VIEWS)/sme_part_slow.lib" --macro-lefs "$(SRAM_LEF)" --boxes sme_part \
  --out $(BUILD)/equiv/$(2)
eco4-equiv: $(ECO4_BUILD)/stamps/finish.done $(ECO4_BUILD)/synth/stamp.done
	@failed=0; proofs=1; \
	if [ $(ECO4_EQUIV_WRITTEN) = 1 ]; then \
	  proofs=2; $(call eco4_equiv,$(ECO4_NETLIST)/sme_top.v,sme_top_eco4_written) || failed=$$((failed + 1)); \
	fi; \
	$(call eco4_equiv,$(ECO4_RESULTS)/6_final.v,sme_top_eco4) || failed=$$((failed + 1)); \
	echo "eco4-equiv: $$((proofs - failed)) passed, $$failed failed"; [ $$failed -eq 0 ]

# The three handshake paths and each path group's worst setup slack at the
# slow corner, in the flow's final extraction and in the sign-off's, at both
# clocks. Each handshake must keep PORT_PATHS_FLOOR at 5.555 ns.
ECO4_SIGNOFF_RUN ?= $(BUILD)/signoff/sme_top_eco4
ECO4_SIGNOFF_RUN_180 ?= $(BUILD)/signoff/sme_top_eco4_180
.PHONY: eco4-ports
eco4-ports: $(ECO4_BUILD)/stamps/finish.done
	@rm -rf $(BUILD)/checks/port_paths && mkdir -p $(BUILD)/checks/port_paths
	@failed=0; runs=0; \
	for run in eco4_flow:$(ECO4_RESULTS)/6_final.v:$(ECO4_RESULTS)/6_final_slow.spef \
	    eco4_signoff:$(ECO4_SIGNOFF_RUN)/layout/final.v:$(ECO4_SIGNOFF_RUN)/parasitics/slow_1p08V_125C.spef \
	    eco4_signoff_180:$(ECO4_SIGNOFF_RUN_180)/layout/final.v:$(ECO4_SIGNOFF_RUN_180)/parasitics/slow_1p08V_125C.spef; do \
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
	echo "eco4-ports: $$((runs - failed)) passed, $$failed failed"; [ $$failed -eq 0 ]

# Each handshake as its receiver sees it, at each corner of a layout's
# extraction and with each grade's constraints. The port's fall plus its
# output delay must come before every reset pin of the unit behind it falls,
# each against its register's clock and the receiver's, and after the
# shortest reset the gate's register input must fall before its rst_n
# input rises again. RESET_PORTS_VARIANT and RESET_PORTS_SPEF_DIR choose
# another layout, such as release 2.3's with its sign-off extraction.
RESET_PORTS_VARIANT ?= eco4
RESET_PORTS_SPEF_DIR ?= $(ECO4_SIGNOFF_RUN)/parasitics
RESET_PORTS_CORNERS := slow:slow_1p08V_125C:slow_1p08V_125C fast:fast_1p32V_m40C:fast_1p32V_m55C typ:typ_1p20V_25C:typ_1p20V_25C
RESET_PORTS_GRADES := sme_top_func sme_top_180_func
.PHONY: reset-ports
reset-ports:
	@out=$(BUILD)/checks/reset_ports_$(RESET_PORTS_VARIANT); rm -rf $$out && mkdir -p $$out; \
	results=$(BUILD)/sme_top/results/ihp-sg13g2/sme_top/$(RESET_PORTS_VARIANT); \
	[ -f $$results/6_final.v ] || { echo "reset-ports: no layout $$results"; exit 1; }; \
	failed=0; runs=0; \
	for sdc in $(RESET_PORTS_GRADES); do \
	  for entry in $(RESET_PORTS_CORNERS); do \
	    corner=$${entry%%:*}; names=$${entry#*:}; cells=$${names%%:*}; sram=$${names#*:}; \
	    case "$(RESET_PORTS_SPEF_DIR)" in */parasitics) spef=$(RESET_PORTS_SPEF_DIR)/$$cells.spef ;; *) spef=$(RESET_PORTS_SPEF_DIR)/6_final_$$corner.spef ;; esac; \
	    runs=$$((runs + 1)); \
	    [ -f $$spef ] || { echo "reset-ports: no extraction $$spef"; failed=$$((failed + 1)); continue; }; \
	    RESET_PORTS_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_$$cells.lib $(SRAM_DIR)/lib/$(SRAM)_$$sram.lib $(VIEWS)/sme_part_$$corner.lib" \
	    RESET_PORTS_NETLIST=$$results/6_final.v RESET_PORTS_SPEF=$$spef RESET_PORTS_CORNER=$$corner \
	    RESET_PORTS_SDC=$(ROOT)/constraints/$$sdc.sdc RESET_PORTS_OUT=$$out/$${sdc}_$$corner.tsv FLOW_SCAN_FREE=0 \
	      $(TIMER_CMD) $(ROOT)/scripts/reset_ports.tcl > $$out/$${sdc}_$$corner.log 2>&1 || failed=$$((failed + 1)); \
	    grep '^reset_ports: ' $$out/$${sdc}_$$corner.log || tail -3 $$out/$${sdc}_$$corner.log; \
	  done; \
	done; \
	echo "reset-ports $(RESET_PORTS_VARIANT): $$((runs - failed)) of $$runs corners and grades passed, $$failed failed"; \
	[ $$runs -gt 0 ] && [ $$failed -eq 0 ]

# the same check on the flow's extraction, which CI has
.PHONY: reset-ports-flow
reset-ports-flow: $(ECO4_BUILD)/stamps/finish.done
	$(MAKE) --no-print-directory reset-ports RESET_PORTS_SPEF_DIR=$(ECO4_RESULTS)


# scan chains and the four-state reset check of the shipped top
.PHONY: eco4-scan-flush eco4-four-state-reset eco4-views eco4-congestion eco4-signoff-ci
eco4-scan-flush: $(ECO4_BUILD)/stamps/finish.done
	$(PYTHON) scripts/scan_flush.py --threads $(CHECK_THREADS) --netlist sme_top=$(ECO4_RESULTS)/6_final.v \
	  --out $(BUILD)/checks/scan_flush_eco4

eco4-four-state-reset: eco4-src
	THREADS=$(CHECK_THREADS) scripts/four_state.sh --out $(BUILD)/checks/four_state_eco4 \
	  $(foreach file,$(sort $(ECO_CHANGED) $(ECO3_CHANGED)),--replace rtl/$(file)=$(ECO4_SRC)/rtl/$(file))

# hand-off views of the shipped top from its sign-off runs and the flow variant
eco4-views:
	$(MAKE) --no-print-directory views SIGNOFF_RUN_TOP=$(ECO4_SIGNOFF_RUN) \
	  SIGNOFF_RUN_TOP_180=$(ECO4_SIGNOFF_RUN_180) TOP_RESULTS=$(ECO4_RESULTS) \
	  TOP_RESULTS_KEY=build/sme_top/results/ihp-sg13g2/sme_top/eco4

# Global-route overflow of the shipped top and its predecessors on equal
# terms, each routed again globally from its placement. The shipped top's
# count may not exceed the figure of its row in signoff/pending.
eco4-congestion: eco4
	@for variant in base eco eco2 eco3 eco4; do \
	  $(call FLOW,sme_top) FLOW_VARIANT=$$variant CONGESTION_DB=6_final.odb CONGESTION_SDC=6_final.sdc \
	    CONGESTION_NAME=congestion RUN_SCRIPT=$(ROOT)/flow/eco_congestion.tcl RUN_LOG_NAME_STEM=congestion run \
	    > /dev/null || exit 1; \
	  echo "eco4-congestion $$variant: $$(cat $(BUILD)/sme_top/reports/ihp-sg13g2/sme_top/$$variant/congestion.txt)"; \
	done
	@count=$$(sed -n 's/^global_route_overflow_edges //p' $(ECO4_REPORTS)/congestion.txt); \
	listed=$$(awk '$$1 == "global-route-overflow-$(SHIPPED_TOP)" { print $$2 }' $(PENDING)); \
	if [ -z "$$count" ]; then echo "FAIL eco4-congestion: no count in $(ECO4_REPORTS)/congestion.txt"; exit 1; \
	elif [ "$$count" -eq 0 ]; then echo "PASS eco4-congestion: no overflow"; \
	elif [ -n "$$listed" ] && [ "$$count" -le "$$listed" ]; then echo "KNOWN eco4-congestion: $$count gcell edges, pending at $$listed"; \
	else echo "FAIL eco4-congestion: $$count gcell edges, pending at $${listed:-none}"; exit 1; fi

# the sign-off groups of the shipped top's configurations that need only
# the sources
eco4-signoff-ci: eco4-src
	$(SIGNOFF) run signoff/sme_top_eco4.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff-ci/sme_top_eco4
	$(SIGNOFF) run signoff/sme_top_eco4_180.toml --only lock,design --out $(BUILD)/signoff-ci/sme_top_eco4_180

# The route checks of the shipped top, under its own name, on the ECO's
# final database and the router's report of the ECO's route. Each net that
# the ECO did not change keeps release 2.3's wires. ECO4_ROUTE_DRC names
# another report, relative to the variant's reports, to see the check fail.
ECO4_ROUTE_DRC ?= 6_0_eco4_drc.rpt
.PHONY: eco4-route-check
eco4-route-check: $(ECO4_BUILD)/stamps/finish.done
	@$(ECO4_FLOW) PARTITION_MODEL=views PENDING_LIST=$(PENDING) ROUTE_CHECK_NAME=$(SHIPPED_TOP) \
	  ROUTE_CHECK_DB=6_final.odb ROUTE_CHECK_DRC=$(ECO4_ROUTE_DRC) RUN_SCRIPT=$(ROOT)/flow/check_route.tcl \
	  RUN_LOG_NAME_STEM=6_check run > /dev/null 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|KNOWN|SKIP|Route checks|No pending|Error)' $(BUILD)/sme_top/logs/ihp-sg13g2/sme_top/eco4/6_check.log; exit $$status

# The router's violation markers in every route that lays wires of the
# shipped top: the report of each route as the router wrote it, and the
# router's own check of each route's finished database with its count,
# which also covers the range gate ECO's repair of its routed change. A
# marker fails unless a row of signoff/pending lists its route with a count
# of markers that it does not exceed. ROUTER_REPORT_<route> names another
# report for one route, to see the check fail.
TOP_REPORTS := $(BUILD)/sme_top/reports/ihp-sg13g2/sme_top
ROUTER_REPORT_base ?= $(TOP_REPORTS)/base/5_route_drc.rpt
ROUTER_REPORT_eco ?= $(TOP_REPORTS)/eco/5_route_drc.rpt
ROUTER_REPORT_eco2 ?= $(TOP_REPORTS)/eco2/6_0_eco2_drc.rpt
ROUTER_REPORT_eco3 ?= $(TOP_REPORTS)/eco3/6_0_eco3_drc.rpt
ROUTER_REPORT_eco4 ?= $(TOP_REPORTS)/eco4/6_0_eco4_drc.rpt
ROUTER_CHECKED := base eco eco2 eco3 eco4
.PHONY: router-reports
router-reports: eco4
	@for variant in $(ROUTER_CHECKED); do \
	  rm -f $(TOP_REPORTS)/$$variant/6_router_check.rpt $(TOP_REPORTS)/$$variant/6_router_check.txt; \
	  $(call FLOW,sme_top) FLOW_VARIANT=$$variant ROUTER_CHECK_HOOK=$(ROUTER_CHECK_HOOK) \
	    RUN_SCRIPT=$(ROOT)/flow/router_check.tcl RUN_LOG_NAME_STEM=6_router_check run > /dev/null || exit 1; \
	done
	@$(PYTHON) $(ROOT)/scripts/router_reports.py --level $(SHIPPED_TOP) --pending $(PENDING) \
	  $(foreach route,$(ROUTER_CHECKED),$(route)=$(ROUTER_REPORT_$(route)) \
	    $(route)-final=$(TOP_REPORTS)/$(route)/6_router_check.rpt,$(TOP_REPORTS)/$(route)/6_router_check.txt)

# The rows beside the reset synchronizer drawn large, as
# runs/sme_top_eco4.png, with the delay cells that the ECO added in black
ECO4_PICTURE_WINDOW := 2540,840,2760,950
.PHONY: eco4-picture
eco4-picture: eco4
	$(PYTHON) $(ROOT)/scripts/layout_picture.py --top-def $(ECO4_RESULTS)/6_final.def \
	  --start-def $(ECO3_RESULTS)/6_final.def --part-def $(call results,sme_part)/6_final.def \
	  $(addprefix --lef ,$(PICTURE_LEFS)) --width 880 --window $(ECO4_PICTURE_WINDOW) --out $(ROOT)/runs/sme_top_eco4.png
