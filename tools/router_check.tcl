# Router check of the wires in the database

# The router's check mode counts and writes the violations of the wires as
# they stand and routes nothing. Its own count goes beside the report, so
# that an empty or cut report cannot pass for a clean one.
detailed_route -check_only -output_drc $::router_check_report
set count [open $::router_check_count w]
puts $count "markers [detailed_route_num_drvs]"
close $count
