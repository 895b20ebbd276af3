# Range gate ECO on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/stage_summary.tcl
source $::env(FLOW_DIR)/eco_repair.tcl
load_design 5_0_start.odb 5_0_start.sdc

set block [ord::get_db_block]
eco_summary 5_0_eco_summary.txt

# Take the filler out, so that the new cells find free sites among the
# start cells, which all stay where they are.
remove_fillers
set start_cells 0
foreach inst [$block getInsts] {
  $inst setPlacementStatus FIRM
  incr start_cells
}
record start_cells $start_cells

# Route the start globally with the flow's layers and reserves, for the
# congestion before the change and the routing state that the incremental
# route goes on from.
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment Metal5 $::env(ROUTE_METAL5_ADJUSTMENT)
proc overflow_edges {report} {
  if {![file exists $report]} {
    return 0
  }
  return [regexp -all -line {^violation type:} [exec cat $report]]
}
set start_report $::env(REPORTS_DIR)/congestion_eco_start.rpt
file delete $start_report
global_route -congestion_report_file $start_report -allow_congestion
record start_overflow_edges [overflow_edges $start_report]

# Take on the target netlist. Cells and nets that still serve stay, and
# the new cells get places beside the cells that they connect to.
source $::env(FLOW_DIR)/eco_clock.tcl
eco_note_clock_pins
global_route -start_incremental
source $::env(ECO_NETLIST_HOOK)
record nets_with_other_pins $::eco_changed_nets
eco_restore_clock_pins
if {$::env(ECO_HOLD_CLOCKS)} {
  eco_hold_clock_nets
}

# Join the new cells to the supplies
global_connect

# Keep the new cells out of the boxes of ECO_KEEP_OUT (x1 y1 x2 y2 in um,
# four numbers a box) while they are legalized, where the start's cells
# leave no room for their wires.
set keep_out {}
set units [$block getDbUnitsPerMicron]
foreach {x1 y1 x2 y2} $::env(ECO_KEEP_OUT) {
  lappend keep_out [odb::dbBlockage_create $block [expr {round($x1 * $units)}] [expr {round($y1 * $units)}] \
    [expr {round($x2 * $units)}] [expr {round($y2 * $units)}]]
}

# Legalize the new cells alone
set ::eco_touched_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM"} {
    lappend ::eco_touched_cells [$inst getName]
  }
}
record cells_added [llength $::eco_touched_cells]
if {$::env(ECO_PADDING) > 0} {
  set_placement_padding -instances [get_cells $::eco_touched_cells] \
    -left $::env(ECO_PADDING) -right $::env(ECO_PADDING)
}
detailed_placement {*}$::env(INCREMENTAL_PLACEMENT_ARGS)

# Join each new flop to a clock leaf of the ungated branch that clocks its
# group. A leaf below a clock gate or one that clocks a macro is never
# taken, since the memories' branch runs ahead of the registers. Every leaf
# keeps to the constraints' fanout limit, so flops that find no leaf with
# room nearby get new leaf buffers beside their group's leaves.
eco_join_clocks $::env(ECO_RECORD) $::env(ECO_GROUPS) $::env(ECO_LEAF_FANOUT) $::env(ECO_LEAF_REACH)
detailed_placement {*}$::env(INCREMENTAL_PLACEMENT_ARGS)
foreach box $keep_out {
  odb::dbBlockage_destroy $box
}
check_placement -verbose

# Route the changed nets
set end_report $::env(REPORTS_DIR)/congestion_eco.rpt
file delete $end_report
global_route -end_incremental -congestion_report_file $end_report -allow_congestion
record overflow_edges [overflow_edges $end_report]

# Time the change with the flow's fitted wire values
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -through [get_pins -of_objects [get_cells -quiet $::eco_touched_cells]] > $::env(REPORTS_DIR)/5_0_eco_setup_before.rpt

# Repair slew, load and timing on the changed paths alone: the nets of the
# new cells and of the worst path to each end that the new cells reach,
# start nets too. Every start cell and every other net is held. The ends'
# registers take ECO_SETUP_MARGIN more setup uncertainty while the repair
# runs, so that it aims beyond 0 on these paths alone.
set touched_nets [eco_nets_of $::eco_touched_cells]
record nets_touched [llength $touched_nets]
set ends [eco_ends $::eco_touched_cells]
set capture_pins [eco_clock_pins $ends]
record capture_registers [llength $capture_pins]
set freed [eco_path_nets $ends]
record nets_freed [llength $freed]
set held [eco_hold [concat $touched_nets $freed]]
set_clock_uncertainty -setup [expr {$::env(ECO_BASE_UNCERTAINTY) + $::env(ECO_SETUP_MARGIN)}] $capture_pins

# Repair, legalize and route the repair's changes, then time the new
# routes and repair again, as the flow's global route stage does.
source $::env(ECO_REPAIR_HOOK)
set repair_report $::env(REPORTS_DIR)/congestion_eco_repair.rpt
for {set round 1} {$round <= $::env(ECO_REPAIR_ROUNDS)} {incr round} {
  global_route -start_incremental
  repair_design
  repair_timing -setup
  detailed_placement {*}$::env(INCREMENTAL_PLACEMENT_ARGS)
  file delete $repair_report
  global_route -end_incremental -congestion_report_file $repair_report -allow_congestion
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 3
}
unset_clock_uncertainty -setup $capture_pins
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement {*}$::env(INCREMENTAL_PLACEMENT_ARGS)
file delete $repair_report
global_route -end_incremental -congestion_report_file $repair_report -allow_congestion
record overflow_edges_after_repair [overflow_edges $repair_report]
eco_release $held
if {$::env(ECO_HOLD_CLOCKS)} {
  eco_hold_clock_nets
}
set added 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM"} {
    incr added
  }
}
record cells_added_after_repair $added
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -through [get_pins -of_objects [get_cells -quiet $::eco_touched_cells]] > $::env(REPORTS_DIR)/5_0_eco_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -through [get_pins -of_objects [get_cells -quiet $::eco_touched_cells]] > $::env(REPORTS_DIR)/5_0_eco_hold.rpt
write_stage_summary 5_1_grt
close $::summary

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
