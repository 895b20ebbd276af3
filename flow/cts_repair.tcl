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

# Keep the buffer at each input port through the repairs here and at global
# route where KEEP_PORT_BUFFERS is 1. In the partition they removed six of
# them at the 180 MHz grade, and a port that drives a register directly
# fails the sign-off's port buffer check.
if {[info exists ::env(KEEP_PORT_BUFFERS)] && $::env(KEEP_PORT_BUFFERS) eq "1"} {
  set kept 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL" || [[$bterm getNet] getSigType] eq "CLOCK"} continue
    foreach iterm [[$bterm getNet] getITerms] {
      if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        [$iterm getInst] setDoNotTouch 1
        incr kept
      }
    }
  }
  puts "Port buffers: $kept kept through the repairs"
}

# repair setup and hold at both corners
repair_timing_helper
detailed_placement {*}[env_var_or_empty INCREMENTAL_PLACEMENT_ARGS]
check_placement -verbose
estimate_parasitics -placement

source $::env(FLOW_DIR)/stage_summary.tcl
write_stage_summary 4_cts
