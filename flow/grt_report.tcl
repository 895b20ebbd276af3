# Global route summary

source $::env(FLOW_DIR)/hold_mend.tcl

source $::env(FLOW_DIR)/stage_summary.tcl
write_stage_summary 5_1_grt

# The router writes the report of its last incremental route only where
# overflow is left. The flow removes old reports before this stage.
set report $::env(REPORTS_DIR)/congestion_post_recover_power.rpt
set overflow [expr {[file exists $report] ? [regexp -all -line {^violation type:} [exec cat $report]] : 0}]
set summary [open $::env(REPORTS_DIR)/5_1_grt_summary.txt a]
puts $summary "global_route_overflow_edges $overflow"
close $summary
puts "Global route: $overflow gcell edges over capacity"
