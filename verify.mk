# Verification and sign-off targets

PYTHON ?= python3
SIGNOFF ?= signoff
# cores of a whole sign-off run, as -j N; empty lets the command choose
SIGNOFF_JOBS ?=
LEVELS := sme_part sme_top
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
SIGNOFF_CI_CHECKS ?= lock,design,bench,mutants,coverage
signoff-ci:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only $(SIGNOFF_CI_CHECKS) \
	    --out $(BUILD)/signoff-ci/$$level || exit 1; \
	done

# constraints and taps of each placed level
early: place
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --early $(call placed_def,$$level) \
	    --out $(BUILD)/signoff-early/$$level || exit 1; \
	done

# scan chains of both routed levels, shifted in the simulator
scan-flush:
	$(PYTHON) scripts/scan_flush.py --threads $(CHECK_THREADS)

# outputs known after a reset from an unknown state, in the four-state simulator
four-state-reset:
	THREADS=$(CHECK_THREADS) scripts/four_state.sh

# Time the top flat with its four partitions, from both levels' sign-off
# runs (the netlist and the slow and fast extractions of each), hold every
# partition port in every instance to its budget, and write the partition's
# port table, runs/flat_ports.csv and .rst. FLAT_NOTE adds a
# sentence to the table.
FLAT_TOP_RUN ?= $(BUILD)/signoff/sme_top
FLAT_PART_RUN ?= $(BUILD)/signoff/sme_part
FLAT_OUT ?= $(BUILD)/checks/flat_timing
FLAT_TABLE ?= $(ROOT)/runs/flat_ports
FLAT_NOTE ?=
# FLAT_TIGHTEN="PORT=NS ..." makes those budgets tighter for one run, which
# shows the budget check failing.
FLAT_TIGHTEN ?=
flat-timing:
	TIMER="$(TIMER_CMD)" $(PYTHON) scripts/flat_timing.py --top-run $(FLAT_TOP_RUN) --part-run $(FLAT_PART_RUN) \
	  --views $(VIEWS) --out $(FLAT_OUT) --table $(FLAT_TABLE) --note "$(FLAT_NOTE)" --pending $(PENDING) \
	  $(foreach item,$(FLAT_TIGHTEN),--tighten $(item))

# CI has no whole sign-off run, so it extracts both levels as the sign-off
# does and keeps its table under build/.
flat-timing-ci:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only parasitics --out $(BUILD)/signoff-parasitics/$$level || exit 1; \
	done
	$(MAKE) --no-print-directory flat-timing FLAT_TOP_RUN=$(BUILD)/signoff-parasitics/sme_top \
	  FLAT_PART_RUN=$(BUILD)/signoff-parasitics/sme_part FLAT_TABLE=$(BUILD)/checks/flat_ports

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
equiv: finish
	@failed=0; \
	$(call equiv_level,sme_part,,) || failed=$$((failed + 1)); \
	$(call equiv_level,sme_top,$(VIEWS)/sme_part_slow.lib,sme_part) || failed=$$((failed + 1)); \
	echo "equiv: $$((2 - failed)) passed, $$failed failed"; [ $$failed -eq 0 ]

# Rebuild both levels to GDS, run the whole sign-off of the partition and then
# of the top (whose levels check reads the partition's run), recording the
# figures in runs/signoff.csv, the project's own checks, the partition's port
# slack against the first flat run of the floorplan, and the hand-off views.
.PHONY: signoff rebudget-table
signoff: finish
	$(SIGNOFF) run signoff/sme_part.toml --record $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/sme_top.toml --record $(SIGNOFF_JOBS)
	$(MAKE) --no-print-directory equiv scan-flush four-state-reset flat-timing rebudget-table views

# port slack before the rebudget (the first flat run of the turned-memory
# floorplan, runs/flat_ports_before.csv) and in the last flat run
rebudget-table:
	$(PYTHON) scripts/compare_ports.py --before runs/flat_ports_before.csv --after $(FLAT_TABLE).csv \
	  --before-run trial-b3 --after-run "make signoff at $$(git rev-parse --short HEAD)" --out runs/rebudget
