# Stereo matching engine implementation

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(ROOT)/build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
NUM_CORES := 8
export NUM_CORES PLATFORM_DIR FLOW_HOME

include $(ROOT)/tools/tools.mk
include $(ROOT)/verify.mk
include $(ROOT)/views.mk
.DEFAULT_GOAL := all

# RTL, the package first
RTL := $(ROOT)/rtl/sme_pkg.sv $(filter-out %/sme_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/*.sv)))

# memories, the kit's own views
PDK_ROOT ?= /opt/pdk
SRAM := RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_LEF := $(SRAM_DIR)/lef/$(SRAM).lef
SRAM_SLOW_LIB := $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib

# partition views for the top
VIEWS := $(BUILD)/sme_part/views
PART_VIEWS := $(VIEWS)/sme_part.lef $(VIEWS)/sme_part_slow.lib $(VIEWS)/sme_part_typ.lib $(VIEWS)/sme_part_fast.lib
BUDGET_MODELS := $(foreach corner,slow typ fast,$(VIEWS)/sme_part_budget_$(corner).lib)

# Both speed grades share one layout, which the flow implements at the
# faster grade's functional constraints, the tighter of the two.
FLOW_GRADE := 180
flow_sdc = $(ROOT)/constraints/$(1)_$(FLOW_GRADE)_func.sdc

# known misses of the project, which the route checks let through
PENDING := $(ROOT)/signoff/pending

.PHONY: all synth floorplan place cts route finish part-views views flow-ci clean \
  sme_part-check sme_top-check sme_part-route-check sme_top-route-check
all: finish

synth: sme_part-synth sme_top-synth
floorplan: sme_part-floorplan sme_top-floorplan
place: sme_part-place sme_top-place
cts: sme_part-cts sme_top-cts
route: sme_part-route sme_top-route
finish: sme_part-finish sme_top-finish
part-views: $(VIEWS)/views.done $(VIEWS)/budget.done

# hand-off views of the block, from the signed-off layouts of make signoff
views: top-views

# CI runs both levels at full size as far as they go, through detailed
# routing, and checks the routed partition. The top that ships is checked
# after its ECOs (eco3-route-check). A failed stage stops the stages that
# need it, and a failed check fails the run at the end.
FLOW_CI_PART := sme_part-synth sme_part-floorplan sme_part-place sme_part-cts sme_part-route
FLOW_CI_TOP := sme_part-finish part-views sme_top-synth sme_top-floorplan sme_top-place sme_top-cts sme_top-route
flow-ci:
	@start=$$(date +%s); status=0; \
	run() { \
	  begin=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$1; then verdict=done; else verdict=FAILED; fi; \
	  echo "flow-ci: $$1 $$verdict in $$(( $$(date +%s) - begin )) s"; \
	  [ $$verdict = done ]; \
	}; \
	stages() { for goal in "$$@"; do run $$goal || return 1; done; }; \
	if stages $(FLOW_CI_PART); then \
	  run sme_part-route-check || status=1; \
	  stages $(FLOW_CI_TOP) || status=1; \
	else \
	  status=1; \
	fi; \
	echo "flow-ci: $$( [ $$status = 0 ] && echo passed || echo FAILED ) in $$(( $$(date +%s) - start )) s"; \
	exit $$status

# A stage's signature covers its input files, the settings of its section of
# the level's config.mk and the tool versions. A stage runs again only when
# the signature's content changes, whatever the files' dates.
STAGE_SECTION = awk '/^\# (Synthesis|Floorplan|Placement|Clock tree|Routing|Finish|Views)$$/ { section = substr($$0, 3) } section == "" || section == "$(1)"' $(2)

define signature
	@mkdir -p $(dir $@)
	@{ echo "$(TOOL_VERSIONS)"; $(call STAGE_SECTION,$(1),$(2)); sha256sum $(3); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# stock flow for one level
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) \
  NUM_CORES=$(NUM_CORES) $(FLOW_TOOL_VARS)

# open tools for pictures and the floorplan check, which read the DEF
OPENROAD ?= /usr/local/bin/openroad

# Check a placed DEF against the specification's floorplan and scan limits.
# The top's check also composes the partition's memory orientations, from
# its routed layout, with each instance's.
check = $(call FLOW,$(1)) OPENROAD_EXE=$(OPENROAD) CHECK_DEF=$(2) \
  CHECK_UTILIZATION=0.66 CHECK_CHANNEL=40 $(CHECK_OUTLINE_$(1)) \
  RUN_SCRIPT=$(ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_check run
CHECK_OUTLINE_sme_part = CHECK_DIE_AREA=1494000
CHECK_OUTLINE_sme_top = CHECK_DIE_AREA=7000000 CHECK_ASPECT="1.35 1.45" \
  CHECK_PART_DEF=$(call results,sme_part)/6_final.def CHECK_PART_MEMORIES=6

results = $(BUILD)/$(1)/results/ihp-sg13g2/$(1)/base
reports = $(BUILD)/$(1)/reports/ihp-sg13g2/$(1)/base
logs = $(BUILD)/$(1)/logs/ihp-sg13g2/$(1)/base

# scripts of each stage, both levels
FLOORPLAN_SCRIPTS := $(addprefix $(ROOT)/flow/,tracks.tcl fastroute.tcl rows.tcl column.tcl scan_swap.tcl)
PLACE_SCRIPTS := $(addprefix $(ROOT)/flow/,capture_place.tcl capture_release.tcl scan_stitch.tcl \
  repair_setup.tcl report_place.tcl picture.tcl fastroute.tcl column.tcl layer_rc.tcl) $(ROOT)/scripts/check_floorplan.tcl
SUMMARY_SCRIPTS := $(addprefix $(ROOT)/flow/,stage_summary.tcl clock_arrival.tcl)
CTS_SCRIPTS := $(addprefix $(ROOT)/flow/,memory_clock_detach.tcl memory_clock.tcl cts_repair.tcl column.tcl) \
  $(SUMMARY_SCRIPTS)
ROUTE_SCRIPTS := $(addprefix $(ROOT)/flow/,route_prepare.tcl channel_routing.tcl partition_antennas.tcl pin_diodes.tcl hold_mend.tcl grt_report.tcl) \
  $(SUMMARY_SCRIPTS)
FINISH_SCRIPTS := $(addprefix $(ROOT)/flow/,final_extraction.tcl final_report.tcl picture.tcl) $(SUMMARY_SCRIPTS)

# Stages of one level: synthesis, floorplan (with macros, power grid and
# scan swap), placement (with pins and scan stitching), clock tree (with
# the memories' branch and repair), routing (global with antenna repair,
# then detailed) and finish (fill, final report with extraction, GDS and
# picture), a database each. The arguments after the level are what its
# synthesis waits for, the partition's timing view for synthesis, the
# black boxes, the floorplan's and the finish's further inputs, and the
# timing views that placement, clock tree and routing read.
define LEVEL

$(1)-synth: $(BUILD)/$(1)/stamps/synth.done
$(1)-floorplan: $(BUILD)/$(1)/stamps/floorplan.done
$(1)-place: $(BUILD)/$(1)/stamps/place.done
$(1)-cts: $(BUILD)/$(1)/stamps/cts.done
$(1)-route: $(BUILD)/$(1)/stamps/route.done
$(1)-finish: $(BUILD)/$(1)/stamps/finish.done
.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-route $(1)-finish

$(BUILD)/$(1)/stamps/synth.sig: FORCE $(2)
	$$(call signature,Synthesis,$(ROOT)/flow/$(1)/config.mk,$(RTL) $(call flow_sdc,$(1)) $(SYNTH_SCRIPT) $(ROOT)/tools/tools.mk $(3))

$(BUILD)/$(1)/stamps/synth.done: $(BUILD)/$(1)/stamps/synth.sig
	@echo "== $(1): synthesis"
	@mkdir -p $(BUILD)/$(1)/synth $(call results,$(1)) $(call reports,$(1)) $(call logs,$(1))
	cd $(BUILD)/$(1)/synth && env SYNTH_TOP=$(1) SYNTH_FILES="$(RTL)" \
	  SYNTH_SDC=$(call flow_sdc,$(1)) FLOW_SCAN_FREE=1 \
	  SYNTH_MACRO_LIBS="$(SRAM_SLOW_LIB) $(3)" SYNTH_MACRO_LEFS="$(SRAM_LEF)" \
	  SYNTH_BLACKBOXES="$(4)" SYNTH_REPORTS=$(BUILD)/$(1)/synth \
	  SYNTH_NETLIST=$(BUILD)/$(1)/synth/$(1).v \
	  $(SYNTH_CMD) > $(BUILD)/$(1)/synth/synth.log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/synth/synth.log; exit 1; }
	cp $(BUILD)/$(1)/synth/$(1).v $(call results,$(1))/1_2_yosys.v
	cp $(call flow_sdc,$(1)) $(call results,$(1))/1_2_yosys.sdc
	$$(call FLOW,$(1)) do-1_synth
	@cat $(BUILD)/$(1)/synth/synth_results.txt
	@touch $$@

$(BUILD)/$(1)/stamps/floorplan.sig: FORCE $(BUILD)/$(1)/stamps/synth.done $(5)
	$$(call signature,Floorplan,$(ROOT)/flow/$(1)/config.mk,$(call results,$(1))/1_2_yosys.v $(call results,$(1))/1_2_yosys.sdc $(addprefix $(ROOT)/flow/$(1)/,floorplan.tcl macro_place.tcl pdn.tcl) $(FLOORPLAN_SCRIPTS) $(5))

$(BUILD)/$(1)/stamps/floorplan.done: $(BUILD)/$(1)/stamps/floorplan.sig
	@echo "== $(1): floorplan"
	$$(call FLOW,$(1)) do-floorplan
	@touch $$@

$(BUILD)/$(1)/stamps/place.sig: FORCE $(BUILD)/$(1)/stamps/floorplan.done
	$$(call signature,Placement,$(ROOT)/flow/$(1)/config.mk,$(call results,$(1))/2_floorplan.odb $(call results,$(1))/2_floorplan.sdc $(ROOT)/flow/$(1)/pins.tcl $(wildcard $(ROOT)/flow/$(1)/unit_place.tcl) $(PLACE_SCRIPTS) $(7))

$(BUILD)/$(1)/stamps/place.done: $(BUILD)/$(1)/stamps/place.sig
	@echo "== $(1): placement"
	$$(call FLOW,$(1)) do-place
	$$(call FLOW,$(1)) RUN_SCRIPT=$(ROOT)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report run > /dev/null
	$$(call picture,$(1),3_place)
	$$(call check,$(1),$(call results,$(1))/3_place.def)
	@cat $(call reports,$(1))/3_place_summary.txt
	@touch $$@

$(BUILD)/$(1)/stamps/cts.sig: FORCE $(BUILD)/$(1)/stamps/place.done
	$$(call signature,Clock tree,$(ROOT)/flow/$(1)/config.mk,$(call results,$(1))/3_place.odb $(call results,$(1))/3_place.sdc $(call flow_sdc,$(1)) $(CTS_SCRIPTS) $(7))

$(BUILD)/$(1)/stamps/cts.done: $(BUILD)/$(1)/stamps/cts.sig
	@echo "== $(1): clock tree"
	$$(call FLOW,$(1)) do-cts
	@cat $(call reports,$(1))/4_cts_summary.txt
	@touch $$@

# The router writes a congestion report only where overflow is left, so
# the old ones go first.
$(BUILD)/$(1)/stamps/route.sig: FORCE $(BUILD)/$(1)/stamps/cts.done
	$$(call signature,Routing,$(ROOT)/flow/$(1)/config.mk,$(call results,$(1))/4_cts.odb $(call results,$(1))/4_cts.sdc $(ROUTE_SCRIPTS) $(7))

$(BUILD)/$(1)/stamps/route.done: $(BUILD)/$(1)/stamps/route.sig
	@echo "== $(1): routing"
	rm -f $(call reports,$(1))/congestion*.rpt
	$$(call FLOW,$(1)) do-5_1_grt
	@cat $(call reports,$(1))/5_1_grt_summary.txt
	$$(call FLOW,$(1)) do-5_2_route
	@touch $$@

$(BUILD)/$(1)/stamps/finish.sig: FORCE $(BUILD)/$(1)/stamps/route.done $(6)
	$$(call signature,Finish,$(ROOT)/flow/$(1)/config.mk,$(call results,$(1))/5_2_route.odb $(call results,$(1))/5_1_grt.sdc $(FINISH_SCRIPTS) $(6))

$(BUILD)/$(1)/stamps/finish.done: $(BUILD)/$(1)/stamps/finish.sig
	@echo "== $(1): finish"
	$$(call FLOW,$(1)) PARTITION_MODEL=views do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds
	$$(call picture,$(1),6_final)
	@cat $(call reports,$(1))/6_final_summary.txt
	@touch $$@

# The route checks time the partition by its real views, as the finish does.
# Flat timing holds its ports to their budgets, on the sign-off's extraction.
$(1)-route-check: $(BUILD)/$(1)/stamps/route.done
	@$$(call FLOW,$(1)) PARTITION_MODEL=views PENDING_LIST=$(PENDING) RUN_SCRIPT=$(ROOT)/flow/check_route.tcl \
	  RUN_LOG_NAME_STEM=5_check run > /dev/null 2>&1; status=$$$$?; \
	  grep -E '^(PASS|FAIL|KNOWN|Route checks|No pending|Error)' $(call logs,$(1))/5_check.log; exit $$$$status

endef

# Draw both routed levels small for the documents, as runs/LEVEL.png: the
# memories and the placed cells coloured by unit, the partitions' own
# layout in each instance, and no supply grid or fill.
PICTURE_LEFS = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEF) $(VIEWS)/sme_part.lef
.PHONY: pictures
pictures: finish
	$(PYTHON) $(ROOT)/scripts/layout_picture.py --top-def $(call results,sme_top)/6_final.def \
	  --part-def $(call results,sme_part)/6_final.def $(addprefix --lef ,$(PICTURE_LEFS)) \
	  --width 800 --out $(ROOT)/runs/sme_top.png
	$(PYTHON) $(ROOT)/scripts/layout_picture.py --part-def $(call results,sme_part)/6_final.def \
	  $(addprefix --lef ,$(PICTURE_LEFS)) --width 640 --out $(ROOT)/runs/sme_part.png

# draw a level's DEF of one stage with the open tools
picture = QT_QPA_PLATFORM=offscreen $(call FLOW,$(1)) OPENROAD_EXE=$(OPENROAD) PICTURE_STAGE=$(2) \
  RUN_SCRIPT=$(ROOT)/flow/picture.tcl RUN_LOG_NAME_STEM=$(2)_picture run > /dev/null && \
  cp $(call reports,$(1))/$(2).png $(BUILD)/$(1)/$(1)_$(subst 3_,,$(subst 6_,,$(2))).png

$(eval $(call LEVEL,sme_part,,,,,,))
$(eval $(call LEVEL,sme_top,$(VIEWS)/views.done $(VIEWS)/budget.done,$(VIEWS)/sme_part_slow.lib,sme_part,$(VIEWS)/views.done $(VIEWS)/budget.done $(PART_VIEWS) $(BUDGET_MODELS),$(BUILD)/sme_part/stamps/finish.done $(PART_VIEWS),$(BUDGET_MODELS) $(PART_VIEWS)))

# Partition views for the top, from the routed and extracted partition:
# abstract LEF and one timing view a corner, each corner in a session of
# its own.
$(BUILD)/sme_part/stamps/views.sig: FORCE $(BUILD)/sme_part/stamps/finish.done
	$(call signature,Views,$(ROOT)/flow/sme_part/config.mk,$(call results,sme_part)/6_final.odb $(foreach corner,slow typ fast,$(call results,sme_part)/6_final_$(corner).spef) $(call flow_sdc,sme_part) $(ROOT)/flow/views.tcl)

$(VIEWS)/views.done: $(BUILD)/sme_part/stamps/views.sig
	@echo "== sme_part: views"
	@mkdir -p $(VIEWS)
	sed '/set_driving_cell/d' $(call flow_sdc,sme_part) > $(VIEWS)/sme_part_views.sdc
	for corner in slow typ fast; do \
	  $(call FLOW,sme_part) VIEWS_CORNER=$$corner VIEWS_DIR=$(VIEWS) FLOW_SCAN_FREE=0 \
	    RUN_SCRIPT=$(ROOT)/flow/views.tcl RUN_LOG_NAME_STEM=6_views_$$corner run || exit 1; \
	done
	@touch $@

# Budget models of the partition for the top's stages up to routing, one a
# corner, from the views and the budgets that their sessions wrote back.
# The setup side is tighter than the budgets by BUDGET_SETUP_MARGIN, because
# the sign-off's slow extraction gives the long nets across the spine 12%
# more capacitance than the flow's (doc/integration.rst, "Partition port
# budgets").
BUDGET_SETUP_MARGIN := 0.1
$(BUILD)/sme_part/stamps/budget.sig: FORCE $(VIEWS)/views.done
	@mkdir -p $(dir $@)
	@{ echo "$(TOOL_VERSIONS) margin $(BUDGET_SETUP_MARGIN)"; sha256sum $(PART_VIEWS) \
	  $(foreach corner,slow typ fast,$(VIEWS)/sme_part_$(corner)_budgets.sdc $(VIEWS)/sme_part_$(corner).reference) \
	  $(ROOT)/scripts/budget_model.py $(ROOT)/scripts/port_budgets.py; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi

$(VIEWS)/budget.done: $(BUILD)/sme_part/stamps/budget.sig
	@echo "== sme_part: budget models"
	for corner in slow typ fast; do \
	  $(PYTHON) $(ROOT)/scripts/budget_model.py --lib $(VIEWS)/sme_part_$$corner.lib \
	    --budgets $(VIEWS)/sme_part_$${corner}_budgets.sdc --reference $(VIEWS)/sme_part_$$corner.reference \
	    --setup-margin $(BUDGET_SETUP_MARGIN) --name sme_part_budget_$$corner \
	    --out $(VIEWS)/sme_part_budget_$$corner.lib || exit 1; \
	done
	@touch $@

# Check a placed level again, or another DEF given as CHECK_DEF=FILE.
sme_part-check sme_top-check: %-check:
	$(call check,$*,$(or $(CHECK_DEF),$(call results,$*)/3_place.def))

clean:
	rm -rf $(BUILD)/sme_part $(BUILD)/sme_top

FORCE:

# range gate ECO
include $(ROOT)/eco.mk
include $(ROOT)/eco2.mk
include $(ROOT)/eco3.mk
include $(ROOT)/eco4.mk
