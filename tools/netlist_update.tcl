# Netlist change on a routed design

# The layout tool's netlist update keeps every cell and net that still
# serves the target netlist, pairs registers, macros and ports by name, and
# puts new cells beside the cells that they connect to.
set ::eco_changed_nets [update_netlist $::env(ECO_TARGET)]
