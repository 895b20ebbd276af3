# Global route overflow of a routed layout

# Route a routed layout again globally from its placement alone, with the
# flow's layers and reserves, so that its overflow compares with that of the
# flow's global route. The detailed wires are taken out in this session
# only, since the router keeps them as they are.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CONGESTION_DB) $::env(CONGESTION_SDC)
set block [ord::get_db_block]
remove_fillers
set wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wires
  }
}
puts "Congestion: wires of $wires nets taken out"

source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment Metal5 $::env(ROUTE_METAL5_ADJUSTMENT)
set report $::env(REPORTS_DIR)/$::env(CONGESTION_NAME).rpt
file delete $report
global_route -congestion_report_file $report -allow_congestion
set edges [expr {[file exists $report] ? [regexp -all -line {^violation type:} [exec cat $report]] : 0}]
puts "Congestion: $edges gcell edges over capacity"
set summary [open $::env(REPORTS_DIR)/$::env(CONGESTION_NAME).txt w]
puts $summary "global_route_overflow_edges $edges"
close $summary
