# Hold mend after global routing

# Put a delay cell in front of each endpoint of a path from an input port
# whose hold slack at the fast corner lies below HOLD_MEND_MARGIN, where
# setup has room for it. The repair keeps HOLD_SLACK_MARGIN on the global
# route's estimate, but an input port's wire is long, and after detailed
# routing and extraction such a path read 60 ps worse (scan_in[0] at the top,
# from +0.10 to +0.04 ns in the flow and -0.0002 ns in the sign-off).
estimate_parasitics -global_routing
set mended 0
set skipped 0
global_route -start_incremental
foreach end [find_timing_paths -path_delay min -scenes fast -from [all_inputs -no_clocks] \
    -slack_max $::env(HOLD_MEND_MARGIN) -group_path_count 1000 -endpoint_path_count 1] {
  set pin [get_property $end endpoint]
  set name [get_full_name $pin]
  set setup [lindex [find_timing_paths -path_delay max -scenes slow -to $pin] 0]
  if {$setup eq "" || [get_property $setup slack] < $::env(HOLD_MEND_SETUP_ROOM)} {
    incr skipped
    continue
  }
  insert_buffer -buffer_cell $::env(HOLD_MEND_CELL) -load_pins [get_pins $name] \
    -buffer_name hold_mend -net_name hold_mend
  incr mended
}
detailed_placement {*}[env_var_or_empty INCREMENTAL_PLACEMENT_ARGS]
global_route -end_incremental
write_guides $::env(RESULTS_DIR)/route.guide
puts "Hold mend: $mended delay cells inserted behind input ports, $skipped endpoints without setup room"
