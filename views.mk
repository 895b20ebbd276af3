# Hand-off views of the top

# The views come from the four sign-off runs of make signoff and the top's
# flow results. They are built beside the hand-off folder and replace it
# only once every check has passed.
TOP_VIEWS ?= $(BUILD)/sme_top/views
TOP_VIEWS_CHECKS ?= $(BUILD)/checks/top_views
SIGNOFF_RUN_TOP ?= $(BUILD)/signoff/sme_top
SIGNOFF_RUN_PART ?= $(BUILD)/signoff/sme_part
SIGNOFF_RUN_TOP_180 ?= $(BUILD)/signoff/sme_top_180
SIGNOFF_RUN_PART_180 ?= $(BUILD)/signoff/sme_part_180
SIGNOFF_RUNS := $(SIGNOFF_RUN_PART) $(SIGNOFF_RUN_PART_180) $(SIGNOFF_RUN_TOP) $(SIGNOFF_RUN_TOP_180)
TOP_RESULTS ?= $(BUILD)/sme_top/results/ihp-sg13g2/sme_top/base
TOP_RESULTS_KEY := build/sme_top/results/ihp-sg13g2/sme_top/base
signoff_run_sme_top = $(SIGNOFF_RUN_TOP)
signoff_run_sme_part = $(SIGNOFF_RUN_PART)
signoff_run_sme_top_180 = $(SIGNOFF_RUN_TOP_180)
signoff_run_sme_part_180 = $(SIGNOFF_RUN_PART_180)

# TOP_VIEWS_UNSIGNED=1 builds the views from runs that did not end in
# SIGNOFF PASS or layouts that the sign-off did not read, for trials, and
# marks the folder so.
TOP_VIEWS_UNSIGNED ?=

# corners and modes, with the libraries of each corner
TOP_VIEW_CORNERS := slow typ fast
TOP_VIEW_MODES := func func_180 shift
view_cells_slow := slow_1p08V_125C
view_cells_typ := typ_1p20V_25C
view_cells_fast := fast_1p32V_m40C
view_memory_slow := slow_1p08V_125C
view_memory_typ := typ_1p20V_25C
view_memory_fast := fast_1p32V_m55C
view_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(view_cells_$(1)).lib $(SRAM_DIR)/lib/$(SRAM)_$(view_memory_$(1)).lib

# The functional mode has one mode of each grade, timed from that grade's
# sign-off runs. The shift mode is the same at both grades and is timed
# from the 155 MHz runs. The sign-off names each grade's mode func.
view_grade_func_180 := _180
view_signoff_mode = $(if $(filter func%,$(1)),func,$(1))
view_run = $(signoff_run_$(1)$(view_grade_$(2)))
view_constraints = $(1)$(view_grade_$(2))_$(call view_signoff_mode,$(2))
view_model = sme_top$(view_grade_$(1))$(if $(filter shift,$(1)),_shift)_$(2).lib
view_sdc = $(TOP_VIEWS_CHECKS)/sme_top_$(1)_views.sdc
write_view_sdc = $(foreach mode,$(TOP_VIEW_MODES),\
  sed '/set_driving_cell/d' $(ROOT)/constraints/$(call view_constraints,sme_top,$(mode)).sdc > $(call view_sdc,$(mode));)

# A model built from another corner or mode, as VIEWS_MODEL_CORNER=fast or
# VIEWS_MODEL_MODE=func_180, shows the comparison failing.
VIEWS_MODEL_CORNER ?=
VIEWS_MODEL_MODE ?=

TOP_VIEW_SCRIPTS := $(addprefix $(ROOT)/,views.mk flow/top_views.tcl flow/top_flat.tcl flow/flat_load.tcl \
  scripts/views_timing.tcl \
  scripts/check_views.py)
TOP_VIEW_SDC := $(foreach level,sme_top sme_part,$(foreach mode,$(TOP_VIEW_MODES),\
  $(ROOT)/constraints/$(call view_constraints,$(level),$(mode)).sdc))

.PHONY: top-views top-views-check
top-views: $(TOP_VIEWS)/views.done

$(addsuffix /report.json,$(SIGNOFF_RUNS)):
	@echo "top-views: no sign-off run in $(@D), run make signoff first"; exit 1

# write one timing model of the flat top
define top_view_model
	@echo "top-views: $(call view_model,$(1),$(2))"
	@VIEWS_STEP=model VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_LIBS="$(call view_libs,$(2))" \
	  VIEWS_TOP_NETLIST=$(call view_run,sme_top,$(1))/layout/final.v \
	  VIEWS_PART_NETLIST=$(call view_run,sme_part,$(1))/layout/final.v \
	  VIEWS_TOP_SPEF=$(call view_run,sme_top,$(1))/parasitics/$(view_cells_$(2)).spef \
	  VIEWS_PART_SPEF=$(call view_run,sme_part,$(1))/parasitics/$(view_cells_$(2)).spef \
	  VIEWS_SDC=$(call view_sdc,$(1)) VIEWS_MACROS=$(SRAM) FLOW_SCAN_FREE=0 \
	  VIEWS_LIB=$(TOP_VIEWS).new/$(call view_model,$(1),$(2)) \
	  $(TIMER_CMD) $(ROOT)/flow/top_views.tcl > $(TOP_VIEWS_CHECKS)/model_$(1)_$(2).log 2>&1 \
	  || { tail -5 $(TOP_VIEWS_CHECKS)/model_$(1)_$(2).log; exit 1; }
	@grep '^views: ' $(TOP_VIEWS_CHECKS)/model_$(1)_$(2).log

endef

# compare one model with flat timing
top_view_timing = $(PYTHON) $(ROOT)/scripts/check_views.py timing --corner $(2) --mode $(1) \
  --model $(3)/$(call view_model,$(or $(VIEWS_MODEL_MODE),$(1)),$(or $(VIEWS_MODEL_CORNER),$(2))) \
  $(foreach lib,$(call view_libs,$(2)),--lib $(lib)) \
  --top-netlist $(call view_run,sme_top,$(1))/layout/final.v \
  --part-netlist $(call view_run,sme_part,$(1))/layout/final.v \
  --top-spef $(call view_run,sme_top,$(1))/parasitics/$(view_cells_$(2)).spef \
  --part-spef $(call view_run,sme_part,$(1))/parasitics/$(view_cells_$(2)).spef \
  --sdc $(call view_sdc,$(1)) \
  --signoff-sdc $(call view_run,sme_top,$(1))/timing/$(call view_signoff_mode,$(1))/$(view_cells_$(2))/effective.sdc \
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

$(TOP_VIEWS)/views.done: $(addsuffix /report.json,$(SIGNOFF_RUNS)) \
  $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.odb \
  $(TOP_VIEW_SCRIPTS) $(TOP_VIEW_SDC)
	@echo "== sme_top: hand-off views"
	rm -rf $(TOP_VIEWS).new
	mkdir -p $(TOP_VIEWS).new/sdc $(TOP_VIEWS_CHECKS)

# refuse layouts that the sign-off did not pass, and grades of two layouts
	$(PYTHON) $(ROOT)/scripts/check_views.py signed $(addprefix --run ,$(SIGNOFF_RUNS)) \
	  --read $(TOP_RESULTS_KEY)/6_final.gds=$(TOP_RESULTS)/6_final.gds \
	  --read $(TOP_RESULTS_KEY)/6_final.def=$(TOP_RESULTS)/6_final.def \
	  --same $(SIGNOFF_RUN_TOP)/layout/final.v=$(SIGNOFF_RUN_TOP_180)/layout/final.v \
	  --same $(SIGNOFF_RUN_PART)/layout/final.v=$(SIGNOFF_RUN_PART_180)/layout/final.v \
	  $(if $(filter 1,$(TOP_VIEWS_UNSIGNED)),--unsigned)

# copy the layout and write the abstract
	cp $(TOP_RESULTS)/6_final.gds $(TOP_VIEWS).new/sme_top.gds
	VIEWS_STEP=abstract VIEWS_ODB=$(TOP_RESULTS)/6_final.odb VIEWS_LEF=$(TOP_VIEWS).new/sme_top.lef \
	  $(TIMER_CMD) $(ROOT)/flow/top_views.tcl > $(TOP_VIEWS_CHECKS)/abstract.log 2>&1 \
	  || { tail -5 $(TOP_VIEWS_CHECKS)/abstract.log; exit 1; }

# write the timing models
	$(write_view_sdc)
	$(foreach mode,$(TOP_VIEW_MODES),$(foreach corner,$(TOP_VIEW_CORNERS),$(call top_view_model,$(mode),$(corner))))

# Copy the netlists and parasitics of the 155 MHz runs, which the signed
# check found equal to the 180 MHz runs', and the constraints of every mode.
	$(foreach level,sme_top sme_part,\
	  cp $(signoff_run_$(level))/layout/final.v $(TOP_VIEWS).new/$(level).v && \
	  cp $(signoff_run_$(level))/parasitics/$(view_cells_slow).spef $(TOP_VIEWS).new/$(level)_max.spef && \
	  cp $(signoff_run_$(level))/parasitics/$(view_cells_fast).spef $(TOP_VIEWS).new/$(level)_min.spef && \
	  $(foreach mode,$(TOP_VIEW_MODES),cp $(ROOT)/constraints/$(call view_constraints,$(level),$(mode)).sdc $(TOP_VIEWS).new/sdc/ && \
	    $(foreach corner,$(TOP_VIEW_CORNERS),\
	      cp $(call view_run,$(level),$(mode))/timing/$(call view_signoff_mode,$(mode))/$(view_cells_$(corner))/effective.sdc \
	        $(TOP_VIEWS).new/sdc/$(call view_constraints,$(level),$(mode))_$(corner).sdc && ))) true
	$(if $(filter 1,$(TOP_VIEWS_UNSIGNED)),echo "built from runs or layouts that the sign-off did not pass" > $(TOP_VIEWS).new/UNSIGNED)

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
