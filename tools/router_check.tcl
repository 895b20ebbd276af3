# Router check of the wires in the database

# The router's check mode counts and writes the violations of the wires as
# they stand and routes nothing.
detailed_route -check_only -output_drc $::router_check_report
