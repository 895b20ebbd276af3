# Setup slack at the ECO's ends, one extraction
#
# Times the top at the slow corner, its partitions as their slow timing
# view, from a netlist and an extraction, and writes the worst setup slack
# at each end that the ECO's new cells reach. Run once on the flow's final
# netlist and extraction and once on the sign-off's, with the layout tool's
# timer command (TIMER_CMD of the tools' make include); scripts/eco_paths.py
# compares the two.
foreach name {ECO_PATHS_LIBS ECO_PATHS_NETLIST ECO_PATHS_SPEF ECO_PATHS_SDC ECO_PATHS_OUT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
foreach lib $::env(ECO_PATHS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(ECO_PATHS_NETLIST)
link_design sme_top
read_spef $::env(ECO_PATHS_SPEF)
set ::clock_tree_built 1
source $::env(ECO_PATHS_SDC)
set_propagated_clock [all_clocks]

# the new cells are those that the start had not: the new flip-flops, their
# leaf buffers and the cells that the netlist change and repairs named eco*
set new {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {[string match eco* $name] || [string match {*disp_min*} $name] || [string match {*row_disps*} $name]} {
    lappend new $cell
  }
}
set ends [get_fanout -from [get_pins -of_objects $new -filter "direction == output"] -endpoints_only -flat]
set out [open $::env(ECO_PATHS_OUT) w]
foreach path [find_timing_paths -path_delay max -to $ends -group_path_count [expr {[llength $ends] + 10}] \
  -endpoint_path_count 1] {
  puts $out "[get_full_name [get_property $path endpoint]]\t[format %.4f [get_property $path slack]]"
}
close $out
puts "eco_paths: [llength $ends] ends written to $::env(ECO_PATHS_OUT)"
