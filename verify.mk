# Verification and sign-off targets

PYTHON ?= python3
SIGNOFF ?= signoff
LEVELS := sme_part sme_top

# the top that ships, the reset delay ECO's, with its sources and layout
SHIPPED_TOP := sme_top_eco4
SHIPPED_SRC := eco4-src
SHIPPED_LAYOUT := eco4
SHIPPED_DEF = $(ECO4_RESULTS)/6_final.def
placed_def = $(BUILD)/$(1)/results/ihp-sg13g2/$(1)/base/3_place.def

CHECK_THREADS ?= 4

.PHONY: model bench four-state lanes signoff-ci early ci scan-flush four-state-reset flat-timing flat-timing-ci

# reference model and its cases
model:
	$(PYTHON) -m pytest -q model
	$(PYTHON) model/gen_cases.py --check

# top-level testbench in both simulators
bench:
	scripts/run_bench.sh

four-state:
	scripts/run_bench.sh --four-state

# same words at LANES 2, 3 and 4
lanes:
	scripts/lanes_test.sh

# Run the sign-off groups that CI needs, each level into its own folder, since
# a run empties its folder first.
# The 180 MHz grade's configurations share the design and testbench, so
# they run the groups that read their own files.
SIGNOFF_CI_CHECKS ?= lock,design,bench,mutants,coverage
SIGNOFF_CI_GRADE_CHECKS ?= lock,design
SIGNOFF_CI_LEVELS := sme_part $(SHIPPED_TOP)
GRADE_LEVELS := sme_part_180 $(SHIPPED_TOP)_180
signoff-ci: $(SHIPPED_SRC)
	for level in $(SIGNOFF_CI_LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only $(SIGNOFF_CI_CHECKS) \
	    --out $(BUILD)/signoff-ci/$$level || exit 1; \
	done
	for level in $(GRADE_LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only $(SIGNOFF_CI_GRADE_CHECKS) \
	    --out $(BUILD)/signoff-ci/$$level || exit 1; \
	done

# constraints and taps of the placed partition and of the shipped top, whose
# ECOs keep release 2.0's placement with the range gate's cells added
early: place $(SHIPPED_LAYOUT)
	$(SIGNOFF) run signoff/sme_part.toml --early $(call placed_def,sme_part) --out $(BUILD)/signoff-early/sme_part
	$(SIGNOFF) run signoff/$(SHIPPED_TOP).toml --early $(SHIPPED_DEF) --out $(BUILD)/signoff-early/$(SHIPPED_TOP)

# scan chains of both routed levels, shifted in the simulator
scan-flush:
	$(PYTHON) scripts/scan_flush.py --threads $(CHECK_THREADS)

# outputs known after a reset from an unknown state, in the four-state simulator
four-state-reset:
	THREADS=$(CHECK_THREADS) scripts/four_state.sh

# Time the top flat with its four partitions at one grade's clock, from
# both levels' sign-off runs of that grade (the netlist and the slow and
# fast extractions of each), hold every partition port in every instance to
# that grade's budget, and write the partition's port table,
# runs/flat_ports.csv and .rst at 155 MHz and runs/flat_ports_180.* at
# 180 MHz. FLAT_NOTE adds a sentence to the table.
FLAT_GRADE ?= 155
grade_suffix = $(if $(filter 180,$(1)),_180)
FLAT_TOP_NAME ?= sme_top
FLAT_TOP_RUN ?= $(BUILD)/signoff/$(FLAT_TOP_NAME)$(call grade_suffix,$(FLAT_GRADE))
FLAT_PART_RUN ?= $(BUILD)/signoff/sme_part$(call grade_suffix,$(FLAT_GRADE))
FLAT_OUT ?= $(BUILD)/checks/flat_timing$(call grade_suffix,$(FLAT_GRADE))
FLAT_TABLE ?= $(ROOT)/runs/flat_ports$(call grade_suffix,$(FLAT_GRADE))
FLAT_NOTE ?=
# FLAT_TIGHTEN="PORT=NS ..." makes those budgets tighter for one run, which
# shows the budget check failing.
FLAT_TIGHTEN ?=
flat-timing:
	TIMER="$(TIMER_CMD)" $(PYTHON) scripts/flat_timing.py --grade $(FLAT_GRADE) \
	  --top-run $(FLAT_TOP_RUN) --part-run $(FLAT_PART_RUN) \
	  --views $(VIEWS) --out $(FLAT_OUT) --table $(FLAT_TABLE) --note "$(FLAT_NOTE)" --pending $(PENDING) \
	  $(foreach item,$(FLAT_TIGHTEN),--tighten $(item))

# both grades, each at its own clock
.PHONY: flat-timing-grades
flat-timing-grades:
	$(MAKE) --no-print-directory flat-timing FLAT_GRADE=155 FLAT_TOP_NAME=$(FLAT_TOP_NAME)
	$(MAKE) --no-print-directory flat-timing FLAT_GRADE=180 FLAT_TOP_NAME=$(FLAT_TOP_NAME)

# CI has no whole sign-off run, so it extracts both levels as the sign-off
# does, times both grades on that extraction and keeps the tables under
# build/.
flat-timing-ci: $(SHIPPED_LAYOUT)
	for level in sme_part $(SHIPPED_TOP); do \
	  $(SIGNOFF) run signoff/$$level.toml --only parasitics --out $(BUILD)/signoff-parasitics/$$level || exit 1; \
	done
	status=0; \
	for grade in 155 180; do \
	  $(MAKE) --no-print-directory flat-timing FLAT_GRADE=$$grade FLAT_TOP_RUN=$(BUILD)/signoff-parasitics/$(SHIPPED_TOP) \
	    FLAT_PART_RUN=$(BUILD)/signoff-parasitics/sme_part FLAT_OUT=$(BUILD)/checks/flat_timing_$$grade \
	    FLAT_TABLE=$(BUILD)/checks/flat_ports_$$grade || status=1; \
	done; \
	exit $$status

# everything that CI runs, with one closing count
ci:
	scripts/ci.sh

# Prove the final netlist of each level equal to the RTL, the partition as a
# black box at the top, after the flow has finished both. A level that
# can't be proved fails.
.PHONY: equiv
EQUIV_NETLIST_sme_part ?= $(call results,sme_part)/6_final.v
EQUIV_NETLIST_sme_top ?= $(call results,sme_top)/6_final.v
equiv_level = $(EQUIV_CMD) --top $(1) --netlist $(EQUIV_NETLIST_$(1)) \
  --flow-synth $(call results,$(1))/1_2_yosys.v --rtl "$(RTL)" --sdc $(ROOT)/constraints/$(1)_func.sdc \
  --macro-libs "$(SRAM_SLOW_LIB) $(2)" --macro-lefs "$(SRAM_LEF)" --boxes "$(3)" --out $(BUILD)/equiv/$(1)
EQUIV_LEVELS ?= sme_part sme_top
equiv_sme_part = $(call equiv_level,sme_part,,)
equiv_sme_top = $(call equiv_level,sme_top,$(VIEWS)/sme_part_slow.lib,sme_part)
equiv: finish
	@failed=0; \
	$(foreach level,$(EQUIV_LEVELS),$(equiv_$(level)) || failed=$$((failed + 1));) \
	echo "equiv: $$(($(words $(EQUIV_LEVELS)) - failed)) passed, $$failed failed"; [ $$failed -eq 0 ]

# Rebuild release 2.0's levels to GDS and the four ECOs on its top, and
# record that the rebuilt release 2.0, 2.1, 2.2 and 2.3 layouts equal the
# released ones. Then run the whole sign-off of the partition and of the shipped top
# (whose levels check reads the partition's run), each level at both grades
# side by side on SIGNOFF_THREADS cores each, recording the figures in
# runs/signoff.csv. Then run the project's own checks on the shipped top at
# both clocks, the partition's port slack against the first flat run of the
# floorplan, and the hand-off views.
SIGNOFF_THREADS ?= 7
SIGNOFF_LOGS := $(BUILD)/signoff-logs
SIGNOFF_PAIRS := "sme_part sme_part_180" "$(SHIPPED_TOP) $(SHIPPED_TOP)_180"
SIGNOFF_CONFIGS := sme_part sme_part_180 $(SHIPPED_TOP) $(SHIPPED_TOP)_180
.PHONY: signoff rebudget-table
signoff: finish eco start-check range-check handshake-check reset-gate-check $(SHIPPED_LAYOUT)
	@mkdir -p $(SIGNOFF_LOGS)
	@for pair in $(SIGNOFF_PAIRS); do \
	  pids=""; \
	  for config in $$pair; do \
	    echo "signoff: $$config on $(SIGNOFF_THREADS) cores, log $(SIGNOFF_LOGS)/$$config.log"; \
	    $(SIGNOFF) run signoff/$$config.toml --record -j $(SIGNOFF_THREADS) > $(SIGNOFF_LOGS)/$$config.log 2>&1 & \
	    pids="$$pids $$!"; \
	  done; \
	  failed=0; \
	  for pid in $$pids; do wait $$pid || failed=1; done; \
	  for config in $$pair; do grep -E '^(PASS|FAIL|OPEN|SIGNOFF)' $(SIGNOFF_LOGS)/$$config.log; done; \
	  [ $$failed -eq 0 ] || exit 1; \
	done
	@for config in $(SIGNOFF_CONFIGS); do \
	  grep -q "^$$config," runs/signoff.csv || { echo "signoff: no row of $$config in runs/signoff.csv"; exit 1; }; \
	done
	$(MAKE) --no-print-directory equiv eco4-equiv eco-formal eco4-scan-flush eco4-four-state-reset \
	  reset-ports eco4-route-check router-reports flat-timing-grades FLAT_TOP_NAME=$(SHIPPED_TOP) rebudget-table eco4-ports \
	  eco4-congestion eco-clock-range ECO_SIGNOFF_RUN=$(BUILD)/signoff/$(SHIPPED_TOP) eco4-views

# Port slack before each grade's rebudget (the first flat run of the
# turned-memory floorplan, runs/flat_ports_before.csv, and the grade's first
# flat run, runs/flat_ports_180_before.csv) and in the last flat run of
# that grade.
rebudget-table:
	$(PYTHON) scripts/compare_ports.py --before runs/flat_ports_before.csv --after runs/flat_ports.csv \
	  --before-run trial-b3 --after-run "make signoff at $$(git rev-parse --short HEAD)" --out runs/rebudget
	$(PYTHON) scripts/compare_ports.py --before runs/flat_ports_180_before.csv --after runs/flat_ports_180.csv \
	  --before-run trial-g1 --after-run "make signoff at $$(git rev-parse --short HEAD)" --out runs/rebudget_180
