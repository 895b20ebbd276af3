# Setup repair after placement

# Repair setup once on the placed design, before detailed placement, so that
# a few long wires left on weak drivers don't reach the clock tree stage.
estimate_parasitics -placement
repair_timing_helper -setup
