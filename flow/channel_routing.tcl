# Memory channel routing

# The buses of each memory pair leave its channel on Metal3 and Metal5, and
# the via stacks under every TopMetal1 strap take about a fifth of those
# tracks. Metal5 has no cell pins, so keep less of it in reserve.
set_global_routing_layer_adjustment Metal5 $::env(ROUTE_METAL5_ADJUSTMENT)

