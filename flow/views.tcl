# Partition views for the top

# Load one corner alone: with several in one session, every timing view
# gets the slow corner's clock-to-output, which hides hold misses at the top.
source $::env(SCRIPTS_DIR)/util.tcl
set corner $::env(VIEWS_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final_$corner.spef

# The constraints without set_driving_cell, which would count the driver of
# the clock port into every arc of the view, timed through the built tree.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# write_timing_model counts source latency into the view
set_clock_latency -source 0 [all_clocks]

# Write the budgets back with every port named, and the register that they
# count from with its early and late clock latency, for the budget model.
write_sdc -no_timestamp $::env(VIEWS_DIR)/sme_part_${corner}_budgets.sdc
set reference [lindex [at_mean_arrival clk] 3]
if {$reference eq ""} {
  error "the budgets name no reference register"
}
set channel [open $::env(VIEWS_DIR)/sme_part_$corner.reference w]
puts $channel [join [list [get_full_name $reference] [get_property $reference arrival_min_rise] \
  [get_property $reference arrival_max_rise]] "\t"]
close $channel
write_timing_model -library_name sme_part_$corner $::env(VIEWS_DIR)/sme_part_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/sme_part.lef
}
