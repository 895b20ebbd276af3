# Repair of the routed ECO

# The layout tool's own repair on extracted wires: it repairs, routes the
# changed nets in detail, extracts again and takes back rounds that lose.
# It runs on the flow's extraction rules, with the cells and nets that the
# stage holds left as they are.
set_opt_config -close_reachable 1
repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_layers -all_gains
