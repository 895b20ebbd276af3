# Repair of the ECO's changed paths after detailed routing

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/stage_summary.tcl
source $::env(FLOW_DIR)/eco_repair.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set block [ord::get_db_block]
eco_summary 5_2_eco_repair_summary.txt

# Time the routed change on the flow's extraction
source $::env(FLOW_DIR)/final_extraction.tcl
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/5_2_eco_repair.spef
write_spef $spef
read_corner_extractions $spef

# The cells that the stage added, and the ends that they reach
set new_cells [eco_new_cells]
record cells_before [llength $new_cells]
set ends [eco_ends $new_cells]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -to $ends \
  > $::env(REPORTS_DIR)/5_2_eco_setup_before.rpt

# Start paths that the change's routing slowed below ECO_GUARD count as
# changed paths too, since the detailed route moves start wires to make way.
set guarded {}
foreach path [find_timing_paths -path_delay max -slack_max $::env(ECO_GUARD) -group_path_count 2000 -endpoint_path_count 1] {
  lappend guarded [get_property $path endpoint]
}
record start_ends_below_guard [llength $guarded]

# Hold every start cell, and every net off the changed paths. The registers
# of all these ends take ECO_GUARD more setup uncertainty during the repair,
# so that it aims that far beyond 0 on these paths alone; the extraction of
# routed wires needs less in hand than the estimates before the route.
set free [concat [eco_nets_of $new_cells] [eco_path_nets [concat $ends $guarded]]]
record nets_free [llength [lsort -unique $free]]
set held [eco_hold $free]
set capture_pins [eco_clock_pins [concat $ends $guarded]]
set_clock_uncertainty -setup [expr {$::env(ECO_BASE_UNCERTAINTY) + $::env(ECO_GUARD)}] $capture_pins
source $::env(ECO_ROUTED_REPAIR_HOOK)
unset_clock_uncertainty -setup $capture_pins
eco_release $held

# Time the result again
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_corner_extractions $spef
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -to $ends \
  > $::env(REPORTS_DIR)/5_2_eco_setup.rpt
record cells_after [llength [eco_new_cells]]
source $::env(FLOW_DIR)/eco_clock.tcl
eco_release_clock_nets
close $::summary
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
