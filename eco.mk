# Range gate ECO on release 2.0's layout

ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(addprefix $(ROOT)/eco/,model.patch rtl.patch $(notdir $(wildcard $(ROOT)/eco/bench.patch)))
ECO_COPIED := rtl model tb tests

# spine files that the patch changes, and the RTL of the patched block
ECO_CHANGED := sme_input.sv sme_staging.sv sme_dispatch.sv sme_output.sv sme_top.sv
ECO_RTL := $(foreach file,$(notdir $(RTL)),$(if $(filter $(file),$(ECO_CHANGED)),$(ECO_SRC)/rtl/$(file),$(ROOT)/rtl/$(file)))

.PHONY: eco-src eco-model eco-synth
eco-src: $(ECO_SRC)/stamp.done
eco-synth: $(ECO_BUILD)/synth/stamp.done

# Copy the sources, apply the patches in order and write the cases again
# with the patched model, since cases whose configuration beats set bits
# 22:16 expect other words.
$(ECO_SRC)/stamp.sig: FORCE
	@mkdir -p $(dir $@)
	@{ cd $(ROOT) && find $(ECO_COPIED) -type f | sort | xargs sha256sum; sha256sum $(ECO_PATCHES); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi

$(ECO_SRC)/stamp.done: $(ECO_SRC)/stamp.sig
	@echo "== eco: patched sources"
	rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new
	cd $(ROOT) && cp -r $(ECO_COPIED) $(ECO_SRC).new/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC).new < $$patch || exit 1; done
	find $(ECO_SRC).new -name '*.orig' -delete
	$(PYTHON) $(ECO_SRC).new/model/gen_cases.py > $(ECO_BUILD)/gen_cases.log || { tail $(ECO_BUILD)/gen_cases.log; exit 1; }
	cp $(ECO_SRC)/stamp.sig $(ECO_SRC).new/ && rm -rf $(ECO_SRC) && mv $(ECO_SRC).new $(ECO_SRC)
	@touch $@

# model tests of the patched copy
eco-model: eco-src
	cd $(ECO_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider model

# Synthesize the patched spine with release 2.0's settings, the partition a
# black box as before.
$(ECO_BUILD)/synth/stamp.sig: FORCE $(ECO_SRC)/stamp.done $(VIEWS)/views.done
	$(call signature,Synthesis,$(ROOT)/flow/sme_top/config.mk,$(ECO_RTL) $(call flow_sdc,sme_top) $(SYNTH_SCRIPT) $(ROOT)/tools/tools.mk $(VIEWS)/sme_part_slow.lib)

$(ECO_BUILD)/synth/stamp.done: $(ECO_BUILD)/synth/stamp.sig
	@echo "== eco: synthesis of the patched spine"
	cd $(ECO_BUILD)/synth && env SYNTH_TOP=sme_top SYNTH_FILES="$(ECO_RTL)" \
	  SYNTH_SDC=$(call flow_sdc,sme_top) FLOW_SCAN_FREE=1 \
	  SYNTH_MACRO_LIBS="$(SRAM_SLOW_LIB) $(VIEWS)/sme_part_slow.lib" SYNTH_MACRO_LEFS="$(SRAM_LEF)" \
	  SYNTH_BLACKBOXES="sme_part" SYNTH_REPORTS=$(ECO_BUILD)/synth \
	  SYNTH_NETLIST=$(ECO_BUILD)/synth/sme_top.v \
	  $(SYNTH_CMD) > $(ECO_BUILD)/synth/synth.log 2>&1 \
	  || { tail -30 $(ECO_BUILD)/synth/synth.log; exit 1; }
	@cat $(ECO_BUILD)/synth/synth_results.txt
	@touch $@

# The target netlist: the patched synthesis with the start layout's scan
# flops, chains and lockup latches, each new flop in a chain right after a
# register of its group (eco/groups).
ECO_START := $(call results,sme_top)
ECO_RESULTS := $(BUILD)/sme_top/results/ihp-sg13g2/sme_top/eco
ECO_REPORTS := $(BUILD)/sme_top/reports/ihp-sg13g2/sme_top/eco
ECO_TARGET := $(ECO_BUILD)/target
# The constraints' fanout limit, which every clock leaf keeps, and how far
# a new flop may lie from a start leaf with room that it joins (um).
ECO_LEAF_FANOUT := 8
ECO_LEAF_REACH := 60
# New leaf buffers are twice the start's leaf cell (sg13g2_buf_4), since
# their flops can lie over 100 um from the parent's other leaves. Given two
# cells, the first serves runs of flops within ECO_LEAF_FAR um of the
# sibling leaf and the second the farther ones.
ECO_LEAF_CELL := sg13g2_buf_8
ECO_LEAF_FAR := 150
# Setup slack that the repair of the changed paths aims for beyond 0, for
# the sign-off's extraction, which gave up to 0.17 ns less than the flow's
# estimate on the row queue's write path in the trials, and the
# constraints' setup uncertainty of clk, to which it is added
ECO_SETUP_MARGIN := 0.45
ECO_BASE_UNCERTAINTY := 0.2
ECO_REPAIR_ROUNDS := 3
# Start paths below this setup slack after the change's detailed route are
# repaired to it as well, on their nets alone (ns).
ECO_GUARD := 0.1
# With 1 the target carries the start's clock tree by name and the stage
# holds the start's clock nets and their wires through the route (trial
# eco-13); with 0 the target's clocks are ideal and the stage puts back the
# clock pins that the netlist change moves (eco-12).
ECO_CLOCK_TREE ?= 0
# Boxes that the new cells keep out of (x1 y1 x2 y2 in um), none by default
ECO_KEEP_OUT ?=
# sites kept free on either side of each new cell, none by default
ECO_PADDING ?= 0
ECO_FLOW = $(call FLOW,sme_top) FLOW_VARIANT=eco
ECO_STAGE_SCRIPTS = $(addprefix $(ROOT)/flow/,eco_stage.tcl eco_clock.tcl eco_repair.tcl fastroute.tcl stage_summary.tcl) $(ECO_NETLIST_HOOK) $(ECO_REPAIR_HOOK)

.PHONY: eco-target eco-place eco-route eco-finish eco
eco-target: $(ECO_TARGET)/stamp.done
eco-place: $(ECO_BUILD)/stamps/place.done
eco-route: $(ECO_BUILD)/stamps/route.done
eco-finish: $(ECO_BUILD)/stamps/finish.done
eco: eco-finish

$(ECO_TARGET)/stamp.sig: FORCE $(ECO_BUILD)/synth/stamp.done $(BUILD)/sme_top/stamps/finish.done
	@mkdir -p $(dir $@)
	@{ echo "clock tree $(ECO_CLOCK_TREE)"; sha256sum $(ECO_BUILD)/synth/sme_top.v $(ECO_START)/6_final.v $(ROOT)/eco/groups \
	  $(ROOT)/scripts/eco_target.py; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi

$(ECO_TARGET)/stamp.done: $(ECO_TARGET)/stamp.sig
	@echo "== eco: target netlist"
	$(PYTHON) $(ROOT)/scripts/eco_target.py --start $(ECO_START)/6_final.v --synth $(ECO_BUILD)/synth/sme_top.v \
	  --groups $(ROOT)/eco/groups --out $(ECO_TARGET)/sme_top.v --record $(ECO_TARGET)/flops.json \
	  --flops $(ECO_TARGET)/flops.tsv $(if $(filter 1,$(ECO_CLOCK_TREE)),--clock-tree)
	@touch $@

# Take the target on the start's routed database, place the new cells
# beside their logic with every start cell held, and route the changed nets
# globally. The stage times the partitions by their real views, as the
# finish did: the budget models' hold checks at the partitions' outputs miss
# by a few picoseconds on start paths that the change can't touch, and a
# repair that meets such a miss takes itself back.
ECO_SETTINGS = fanout $(ECO_LEAF_FANOUT) reach $(ECO_LEAF_REACH) $(ECO_LEAF_CELL) $(ECO_LEAF_FAR) margin $(ECO_SETUP_MARGIN) $(ECO_BASE_UNCERTAINTY) rounds $(ECO_REPAIR_ROUNDS) keep-out $(ECO_KEEP_OUT) padding $(ECO_PADDING) clock tree $(ECO_CLOCK_TREE)
$(ECO_BUILD)/stamps/place.sig: FORCE $(ECO_TARGET)/stamp.done
	@mkdir -p $(dir $@)
	@{ echo "$(TOOL_VERSIONS) $(ECO_SETTINGS)"; $(call STAGE_SECTION,Routing,$(ROOT)/flow/sme_top/config.mk); \
	  sha256sum $(ECO_START)/6_final.odb $(ECO_START)/6_final.sdc $(ECO_TARGET)/sme_top.v $(ECO_TARGET)/flops.tsv \
	  $(ROOT)/eco/groups $(ECO_STAGE_SCRIPTS) $(PART_VIEWS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi

$(ECO_BUILD)/stamps/place.done: $(ECO_BUILD)/stamps/place.sig
	@echo "== eco: netlist change, placement and global route"
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	cp $(ECO_START)/6_final.odb $(ECO_RESULTS)/5_0_start.odb
	cp $(ECO_START)/6_final.sdc $(ECO_RESULTS)/5_0_start.sdc
	$(ECO_FLOW) PARTITION_MODEL=views ECO_TARGET=$(ECO_TARGET)/sme_top.v ECO_RECORD=$(ECO_TARGET)/flops.tsv \
	  ECO_GROUPS=$(ROOT)/eco/groups ECO_LEAF_FANOUT=$(ECO_LEAF_FANOUT) ECO_LEAF_REACH=$(ECO_LEAF_REACH) ECO_LEAF_CELL="$(ECO_LEAF_CELL)" ECO_LEAF_FAR=$(ECO_LEAF_FAR) \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_BASE_UNCERTAINTY=$(ECO_BASE_UNCERTAINTY) ECO_REPAIR_ROUNDS=$(ECO_REPAIR_ROUNDS) ECO_KEEP_OUT="$(ECO_KEEP_OUT)" ECO_PADDING=$(ECO_PADDING) ECO_HOLD_CLOCKS=$(ECO_CLOCK_TREE) ECO_NETLIST_HOOK=$(ECO_NETLIST_HOOK) ECO_REPAIR_HOOK=$(ECO_REPAIR_HOOK) \
	  RUN_SCRIPT=$(ROOT)/flow/eco_stage.tcl RUN_LOG_NAME_STEM=5_0_eco run
	@cat $(ECO_REPORTS)/5_0_eco_summary.txt
	@touch $@

# Route the changed nets in detail, then repair the changed paths on the
# flow's extraction of the routed wires, routing the repair's changes.
$(ECO_BUILD)/stamps/route.sig: FORCE $(ECO_BUILD)/stamps/place.done
	@{ echo "$(TOOL_VERSIONS) guard $(ECO_GUARD) $(ECO_BASE_UNCERTAINTY)"; \
	  sha256sum $(ECO_RESULTS)/5_1_grt.odb $(ROOT)/flow/eco_route_repair.tcl $(ROOT)/flow/final_extraction.tcl \
	  $(ROOT)/flow/eco_repair.tcl $(ECO_ROUTED_REPAIR_HOOK); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi

$(ECO_BUILD)/stamps/route.done: $(ECO_BUILD)/stamps/route.sig
	@echo "== eco: detailed route"
	$(ECO_FLOW) do-5_2_route
	@echo "== eco: repair of the routed change"
	$(ECO_FLOW) PARTITION_MODEL=views ECO_BASE_UNCERTAINTY=$(ECO_BASE_UNCERTAINTY) ECO_GUARD=$(ECO_GUARD) \
	  ECO_ROUTED_REPAIR_HOOK=$(ECO_ROUTED_REPAIR_HOOK) RUN_SCRIPT=$(ROOT)/flow/eco_route_repair.tcl \
	  RUN_LOG_NAME_STEM=5_2_eco_repair run
	@cat $(ECO_REPORTS)/5_2_eco_repair_summary.txt
	@touch $@

$(ECO_BUILD)/stamps/finish.done: $(ECO_BUILD)/stamps/route.done $(PART_VIEWS)
	@echo "== eco: finish"
	$(ECO_FLOW) PARTITION_MODEL=views do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds
	@touch $@

# Prove the ECO's final netlist equal to the patched RTL, the partition a
# black box as at the start.
.PHONY: eco-equiv eco-signoff-ci
eco-equiv: $(ECO_BUILD)/stamps/finish.done
	$(EQUIV_CMD) --top sme_top --netlist $(ECO_RESULTS)/6_final.v \
	  --flow-synth $(ECO_BUILD)/synth/sme_top.v --rtl "$(ECO_RTL)" --sdc $(ROOT)/constraints/sme_top_func.sdc \
	  --macro-libs "$(SRAM_SLOW_LIB) $(VIEWS)/sme_part_slow.lib" --macro-lefs "$(SRAM_LEF)" --boxes sme_part \
	  --out $(BUILD)/equiv/sme_top_eco

# the sign-off groups of the ECO's configurations that need only the sources
ECO_CONFIGS := sme_top_eco sme_top_eco_180
eco-signoff-ci: eco-src
	$(SIGNOFF) run signoff/sme_top_eco.toml --only lock,design,bench --out $(BUILD)/signoff-ci/sme_top_eco
	$(SIGNOFF) run signoff/sme_top_eco_180.toml --only lock,design --out $(BUILD)/signoff-ci/sme_top_eco_180

# Clock arrival of every register on a leaf that gained a sink, within the
# range of the spine's other registers, at each corner, on the flat top of
# the ECO's 155 MHz sign-off run (the layout is the same at both grades).
# ECO_RANGE_WIDEN=-0.5 narrows the range, which shows the check failing.
ECO_RANGE_WIDEN ?= 0
ECO_SIGNOFF_RUN ?= $(BUILD)/signoff/sme_top_eco
ECO_PART_RUN ?= $(BUILD)/signoff/sme_part
.PHONY: eco-clock-range
eco-clock-range:
	@mkdir -p $(BUILD)/checks/eco_clock
	@failed=0; \
	for corner in slow typ fast; do \
	  case $$corner in slow) cells=slow_1p08V_125C; memory=slow_1p08V_125C ;; \
	    typ) cells=typ_1p20V_25C; memory=typ_1p20V_25C ;; fast) cells=fast_1p32V_m40C; memory=fast_1p32V_m55C ;; esac; \
	  VIEWS_CORNER=$$corner VIEWS_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_$$cells.lib $(SRAM_DIR)/lib/$(SRAM)_$$memory.lib" \
	    VIEWS_TOP_NETLIST=$(ECO_SIGNOFF_RUN)/layout/final.v VIEWS_PART_NETLIST=$(ECO_PART_RUN)/layout/final.v \
	    VIEWS_TOP_SPEF=$(ECO_SIGNOFF_RUN)/parasitics/$$cells.spef VIEWS_PART_SPEF=$(ECO_PART_RUN)/parasitics/$$cells.spef \
	    VIEWS_SDC=$(ROOT)/constraints/sme_top_func.sdc VIEWS_MACROS=$(SRAM) FLOW_SCAN_FREE=0 \
	    ECO_FLOPS=$(ECO_TARGET)/flops.tsv ECO_RANGE_WIDEN=$(ECO_RANGE_WIDEN) \
	    $(TIMER_CMD) $(ROOT)/scripts/eco_clock_range.tcl > $(BUILD)/checks/eco_clock/$$corner.log 2>&1; \
	  grep -E '^(PASS|FAIL|eco_clock)' $(BUILD)/checks/eco_clock/$$corner.log | head -20; \
	  grep -q '^PASS ' $(BUILD)/checks/eco_clock/$$corner.log || { failed=$$((failed + 1)); tail -3 $(BUILD)/checks/eco_clock/$$corner.log; }; \
	done; \
	echo "eco-clock-range: $$((3 - failed)) passed, $$failed failed"; [ $$failed -eq 0 ]

# Check that the rebuilt start, release 2.0's routed levels, is byte for byte
# the layout that release 2.0's run signoff-8 signed off.
.PHONY: start-check eco-scan-flush eco-four-state-reset eco-views
start-check: finish
	@grep -v '^#' $(ROOT)/eco/start.sha256 | (cd $(ROOT) && sha256sum -c) \
	  && echo "start-check: the rebuilt start equals release 2.0's layouts (signoff-8)"

# scan chains of the partition and the ECO'd top, at their new lengths
eco-scan-flush: $(ECO_BUILD)/stamps/finish.done
	$(PYTHON) scripts/scan_flush.py --threads $(CHECK_THREADS) --netlist sme_top=$(ECO_RESULTS)/6_final.v \
	  --out $(BUILD)/checks/scan_flush_eco

# the four-state reset check on the patched RTL
eco-four-state-reset: eco-src
	THREADS=$(CHECK_THREADS) scripts/four_state.sh --out $(BUILD)/checks/four_state_eco \
	  $(foreach file,$(ECO_CHANGED),--replace rtl/$(file)=$(ECO_SRC)/rtl/$(file))

# hand-off views of the ECO'd top from its sign-off runs and the flow variant
eco-views:
	$(MAKE) --no-print-directory views SIGNOFF_RUN_TOP=$(ECO_SIGNOFF_RUN) \
	  SIGNOFF_RUN_TOP_180=$(ECO_SIGNOFF_RUN_180) TOP_RESULTS=$(ECO_RESULTS) \
	  TOP_RESULTS_KEY=build/sme_top/results/ihp-sg13g2/sme_top/eco

# Setup slack at every end that the ECO's new cells reach, in the flow's
# final extraction and in the sign-off's, at the slow corner and 5.555 ns.
.PHONY: eco-paths
eco_paths_run = ECO_PATHS_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_SLOW_LIB) $(VIEWS)/sme_part_slow.lib" \
  ECO_PATHS_NETLIST=$(1) ECO_PATHS_SPEF=$(2) ECO_PATHS_SDC=$(ROOT)/constraints/sme_top_180_func.sdc \
  ECO_PATHS_OUT=$(3) FLOW_SCAN_FREE=0 $(TIMER_CMD) $(ROOT)/scripts/eco_paths.tcl
ECO_SIGNOFF_RUN_180 ?= $(BUILD)/signoff/sme_top_eco_180
eco-paths:
	@mkdir -p $(BUILD)/checks/eco_paths
	$(call eco_paths_run,$(ECO_RESULTS)/6_final.v,$(ECO_RESULTS)/6_final_slow.spef,$(BUILD)/checks/eco_paths/flow.tsv)
	$(call eco_paths_run,$(ECO_SIGNOFF_RUN_180)/layout/final.v,$(ECO_SIGNOFF_RUN_180)/parasitics/slow_1p08V_125C.spef,$(BUILD)/checks/eco_paths/signoff.tsv)
	$(PYTHON) $(ROOT)/scripts/eco_paths.py --flow $(BUILD)/checks/eco_paths/flow.tsv --signoff $(BUILD)/checks/eco_paths/signoff.tsv

# Prove by k-induction that the output unit's compare register holds the
# value of the row whose words arrive, in every order of pushes, last words
# and resets (eco/formal), on the patched RTL. The formal front end reads no
# concurrent assertion, so a copy leaves them out. ECO_FORMAL_RTL names
# another copy of the output unit, which shows the proof failing.
ECO_FORMAL_RTL ?= $(ECO_SRC)/rtl/sme_output.sv
.PHONY: eco-formal
eco-formal: eco-src
	rm -rf $(ECO_BUILD)/formal && mkdir -p $(ECO_BUILD)/formal
	cp $(ROOT)/rtl/sme_pkg.sv $(ROOT)/eco/formal/sme_output_rules.sv $(ROOT)/eco/formal/rules.sby $(ECO_BUILD)/formal/
	$(PYTHON) $(ROOT)/scripts/strip_concurrent_assertions.py $(ECO_FORMAL_RTL) $(ECO_BUILD)/formal/sme_output.sv
	cd $(ECO_BUILD)/formal && sby -f rules.sby > sby.log 2>&1; status=$$?; \
	  grep -E 'summary: (engine|successful)|DONE' sby.log; \
	  [ $$status -eq 0 ] && grep -q 'DONE (PASS' sby.log

# Draw the ECO'd top small, as runs/sme_top_eco.png, with the cells that
# the start lacks in black.
.PHONY: eco-picture
eco-picture: eco
	$(PYTHON) $(ROOT)/scripts/layout_picture.py --top-def $(ECO_RESULTS)/6_final.def \
	  --start-def $(ECO_START)/6_final.def --part-def $(call results,sme_part)/6_final.def \
	  $(addprefix --lef ,$(PICTURE_LEFS)) --width 800 --out $(ROOT)/runs/sme_top_eco.png

# Global-route overflow of the start and of the ECO'd top on equal terms:
# each routed layout routed again globally from its placement alone, with
# the flow's layers and reserves (runs/eco.rst, "Global route").
.PHONY: eco-congestion
eco-congestion: eco
	@for variant in base eco; do \
	  $(call FLOW,sme_top) FLOW_VARIANT=$$variant CONGESTION_DB=6_final.odb CONGESTION_SDC=6_final.sdc \
	    CONGESTION_NAME=congestion RUN_SCRIPT=$(ROOT)/flow/eco_congestion.tcl RUN_LOG_NAME_STEM=congestion run \
	    > /dev/null || exit 1; \
	  echo "eco-congestion $$variant: $$(cat $(BUILD)/sme_top/reports/ihp-sg13g2/sme_top/$$variant/congestion.txt)"; \
	done
