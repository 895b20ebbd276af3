# Clock tree completion

# Time the built tree from here on. The port budgets then count from the
# registers' mean arrival, at every corner.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)

# build the memories' early branch, supply and legalize it
source $::env(FLOW_DIR)/memory_clock.tcl
global_connect
detailed_placement {*}[env_var_or_empty INCREMENTAL_PLACEMENT_ARGS]
estimate_parasitics -placement

# repair setup and hold at both corners
repair_timing_helper
detailed_placement {*}[env_var_or_empty INCREMENTAL_PLACEMENT_ARGS]
check_placement -verbose
estimate_parasitics -placement

source $::env(FLOW_DIR)/stage_summary.tcl
write_stage_summary 4_cts
