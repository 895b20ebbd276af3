# Hand-off views of the top

# The views come from both sign-off runs of make signoff and the top's flow
# results. They are built beside the hand-off folder and replace it only
# once every check has passed.
TOP_VIEWS ?= $(BUILD)/sme_top/views
TOP_VIEWS_CHECKS ?= $(BUILD)/checks/top_views
SIGNOFF_RUN_TOP ?= $(BUILD)/signoff/sme_top
SIGNOFF_RUN_PART ?= $(BUILD)/signoff/sme_part
TOP_RESULTS ?= $(BUILD)/sme_top/results/ihp-sg13g2/sme_top/base
TOP_RESULTS_KEY := build/sme_top/results/ihp-sg13g2/sme_top/base
signoff_run_sme_top = $(SIGNOFF_RUN_TOP)
signoff_run_sme_part = $(SIGNOFF_RUN_PART)

# TOP_VIEWS_UNSIGNED=1 builds the views from layouts that the sign-off did
# not read, for trials, and marks the folder so.
TOP_VIEWS_UNSIGNED ?=

# corners and modes, with the libraries of each corner
TOP_VIEW_CORNERS := slow typ fast
TOP_VIEW_MODES := func shift
view_cells_slow := slow_1p08V_125C
view_cells_typ := typ_1p20V_25C
view_cells_fast := fast_1p32V_m40C
view_memory_slow := slow_1p08V_125C
view_memory_typ := typ_1p20V_25C
view_memory_fast := fast_1p32V_m55C
view_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(view_cells_$(1)).lib $(SRAM_DIR)/lib/$(SRAM)_$(view_memory_$(1)).lib
view_model = sme_top$(if $(filter shift,$(1)),_shift)_$(2).lib
view_sdc = $(TOP_VIEWS_CHECKS)/sme_top_$(1)_views.sdc
write_view_sdc = $(foreach mode,$(TOP_VIEW_MODES),sed '/set_driving_cell/d' $(ROOT)/constraints/sme_top_$(mode).sdc > $(call view_sdc,$(mode));)

# A model built from another corner, as VIEWS_MODEL_CORNER=fast, shows the
# comparison failing.
VIEWS_MODEL_CORNER ?=

TOP_VIEW_SCRIPTS := $(addprefix $(ROOT)/,views.mk flow/top_views.tcl flow/top_flat.tcl flow/flat_load.tcl \
  scripts/views_timing.tcl \
  scripts/check_views.py)
TOP_VIEW_SDC := $(addprefix $(ROOT)/constraints/,sme_top_func.sdc sme_top_shift.sdc sme_part_func.sdc sme_part_shift.sdc)

.PHONY: top-views top-views-check
top-views: $(TOP_VIEWS)/views.done

$(SIGNOFF_RUN_TOP)/report.json $(SIGNOFF_RUN_PART)/report.json:
	@echo "top-views: no sign-off run in $(@D), run make signoff first"; exit 1

# write one timing model of the flat top
define top_view_model
	@echo "top-views: $(call view_model,$(1),$(2))"
	@VIEWS_STEP=model VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_LIBS="$(call view_libs,$(2))" \
	  VIEWS_TOP_NETLIST=$(SIGNOFF_RUN_TOP)/layout/final.v VIEWS_PART_NETLIST=$(SIGNOFF_RUN_PART)/layout/final.v \
	  VIEWS_TOP_SPEF=$(SIGNOFF_RUN_TOP)/parasitics/$(view_cells_$(2)).spef \
	  VIEWS_PART_SPEF=$(SIGNOFF_RUN_PART)/parasitics/$(view_cells_$(2)).spef \
	  VIEWS_SDC=$(call view_sdc,$(1)) VIEWS_MACROS=$(SRAM) FLOW_SCAN_FREE=0 \
	  VIEWS_LIB=$(TOP_VIEWS).new/$(call view_model,$(1),$(2)) \
	  $(TIMER_CMD) $(ROOT)/flow/top_views.tcl > $(TOP_VIEWS_CHECKS)/model_$(1)_$(2).log 2>&1 \
	  || { tail -5 $(TOP_VIEWS_CHECKS)/model_$(1)_$(2).log; exit 1; }
	@grep '^views: ' $(TOP_VIEWS_CHECKS)/model_$(1)_$(2).log

endef

# compare one model with flat timing
top_view_timing = $(PYTHON) $(ROOT)/scripts/check_views.py timing --corner $(2) --mode $(1) \
  --model $(3)/$(call view_model,$(1),$(or $(VIEWS_MODEL_CORNER),$(2))) \
  $(foreach lib,$(call view_libs,$(2)),--lib $(lib)) \
  --top-netlist $(SIGNOFF_RUN_TOP)/layout/final.v --part-netlist $(SIGNOFF_RUN_PART)/layout/final.v \
  --top-spef $(SIGNOFF_RUN_TOP)/parasitics/$(view_cells_$(2)).spef \
  --part-spef $(SIGNOFF_RUN_PART)/parasitics/$(view_cells_$(2)).spef \
  --sdc $(call view_sdc,$(1)) --signoff-sdc $(SIGNOFF_RUN_TOP)/timing/$(1)/$(view_cells_$(2))/effective.sdc \
  --memory $(SRAM) --out $(TOP_VIEWS_CHECKS)

# run every check on one folder
define check_top_views
	@failed=0; total=0; \
	run() { total=$$((total + 1)); "$$@" || failed=$$((failed + 1)); }; \
	run $(PYTHON) $(ROOT)/scripts/check_views.py gds --gds $(1)/sme_top.gds --lef $(1)/sme_top.lef \
	  --map $(PLATFORM_DIR)/sg13g2.map --top-netlist $(1)/sme_top.v --part-netlist $(1)/sme_part.v --memory $(SRAM); \
	run $(PYTHON) $(ROOT)/scripts/check_views.py pins --lef $(1)/sme_top.lef --netlist $(1)/sme_top.v \
	  $(foreach mode,$(TOP_VIEW_MODES),$(foreach corner,$(TOP_VIEW_CORNERS),--lib $(1)/$(call view_model,$(mode),$(corner)))); \
	$(foreach mode,$(TOP_VIEW_MODES),$(foreach corner,$(TOP_VIEW_CORNERS),\
	  run env TIMER="$(TIMER_CMD)" $(call top_view_timing,$(mode),$(corner),$(1));)) \
	echo "top-views-check: $$((total - failed)) passed, $$failed failed"; [ $$failed -eq 0 ]
endef

$(TOP_VIEWS)/views.done: $(SIGNOFF_RUN_TOP)/report.json $(SIGNOFF_RUN_PART)/report.json \
  $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.odb \
  $(TOP_VIEW_SCRIPTS) $(TOP_VIEW_SDC)
	@echo "== sme_top: hand-off views"
	rm -rf $(TOP_VIEWS).new
	mkdir -p $(TOP_VIEWS).new/sdc $(TOP_VIEWS_CHECKS)

# refuse layouts that the sign-off did not pass
	$(PYTHON) $(ROOT)/scripts/check_views.py signed --run $(SIGNOFF_RUN_PART) --run $(SIGNOFF_RUN_TOP) \
	  --read $(TOP_RESULTS_KEY)/6_final.gds=$(TOP_RESULTS)/6_final.gds \
	  --read $(TOP_RESULTS_KEY)/6_final.def=$(TOP_RESULTS)/6_final.def \
	  $(if $(filter 1,$(TOP_VIEWS_UNSIGNED)),--unsigned)

# copy the layout and write the abstract
	cp $(TOP_RESULTS)/6_final.gds $(TOP_VIEWS).new/sme_top.gds
	VIEWS_STEP=abstract VIEWS_ODB=$(TOP_RESULTS)/6_final.odb VIEWS_LEF=$(TOP_VIEWS).new/sme_top.lef \
	  $(TIMER_CMD) $(ROOT)/flow/top_views.tcl > $(TOP_VIEWS_CHECKS)/abstract.log 2>&1 \
	  || { tail -5 $(TOP_VIEWS_CHECKS)/abstract.log; exit 1; }

# write the timing models
	$(write_view_sdc)
	$(foreach mode,$(TOP_VIEW_MODES),$(foreach corner,$(TOP_VIEW_CORNERS),$(call top_view_model,$(mode),$(corner))))

# copy netlists, parasitics and constraints
	$(foreach level,sme_top sme_part,\
	  cp $(signoff_run_$(level))/layout/final.v $(TOP_VIEWS).new/$(level).v && \
	  cp $(signoff_run_$(level))/parasitics/$(view_cells_slow).spef $(TOP_VIEWS).new/$(level)_max.spef && \
	  cp $(signoff_run_$(level))/parasitics/$(view_cells_fast).spef $(TOP_VIEWS).new/$(level)_min.spef && \
	  $(foreach mode,$(TOP_VIEW_MODES),cp $(ROOT)/constraints/$(level)_$(mode).sdc $(TOP_VIEWS).new/sdc/ && \
	    $(foreach corner,$(TOP_VIEW_CORNERS),cp $(signoff_run_$(level))/timing/$(mode)/$(view_cells_$(corner))/effective.sdc \
	      $(TOP_VIEWS).new/sdc/$(level)_$(mode)_$(corner).sdc && ))) true
	$(if $(filter 1,$(TOP_VIEWS_UNSIGNED)),echo "built from layouts that the sign-off did not read" > $(TOP_VIEWS).new/UNSIGNED)

# check, then replace the hand-off
	$(call check_top_views,$(TOP_VIEWS).new)
	cd $(TOP_VIEWS).new && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	rm -rf $(TOP_VIEWS)
	mv $(TOP_VIEWS).new $(TOP_VIEWS)
	touch $@

# check the hand-off folder again
top-views-check:
	@mkdir -p $(TOP_VIEWS_CHECKS)
	@$(write_view_sdc)
	$(call check_top_views,$(TOP_VIEWS))
