# Final timing at each corner

# Read the extracted parasitics into each corner by name, which the stock
# report leaves to one call for all.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

source $::env(FLOW_DIR)/stage_summary.tcl
write_stage_summary 6_final
