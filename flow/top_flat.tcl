# Flat top with its four partitions, one corner

# read the corner's libraries, both netlists and their extractions
source [file dirname [info script]]/flat_load.tcl
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
lassign [load_flat_top $::env(VIEWS_PART_NETLIST) $::env(VIEWS_TOP_NETLIST) $::env(VIEWS_TOP_SPEF) \
  $::env(VIEWS_PART_SPEF)] partitions
if {![file readable $::env(VIEWS_SDC)]} {
  error "VIEWS_SDC: no file $::env(VIEWS_SDC)"
}

# The mode's constraints without set_driving_cell, which would count the
# driver of the clock port into every arc, timed through the built tree.
# Arcs count from the clock pin, so no source latency.
set ::clock_tree_built 1
source $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Latency of one edge of clk at a pin, midway between early and late, as
# the sign-off's port reference takes it.
proc latency {pin mark} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set side [expr {$mark eq "^" ? "r" : "f"}]
  set at [string first "(clk $mark)" $text]
  if {$at < 0 || ![regexp -start $at "$side (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    error "no arrival of clk $mark at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# The spine's registers are the top's flip-flops outside the partitions and
# the memories, clock gates left out. The sign-off times the top with the
# partitions as macros, so their registers are no part of its reference.
set spine {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  if {[lsearch -exact $::env(VIEWS_MACROS) [get_property $cell ref_name]] >= 0} continue
  if {[lsearch -exact $partitions [lindex [split $name /] 0]] >= 0 && [string match */* $name]} continue
  set gate 0
  foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $out]} { set gate 1 }
  }
  if {!$gate} { lappend spine $pin }
}
if {[llength $spine] == 0} {
  error "no register in the spine"
}

# average the spine's latency for one edge
proc spine_mean {mark} {
  set edge [latency [get_ports clk] $mark]
  set sum 0.0
  foreach pin $::spine {
    set sum [expr {$sum + [latency $pin $mark] - $edge}]
  }
  return [expr {$sum / [llength $::spine]}]
}
