# Clock arrival of the ECO's new sinks, one corner
#
# Reads the flat top as scripts/spine_clock_range.tcl does and checks that
# every register on a clock leaf that gained a sink in the ECO (the new
# flops' leaves, new or old) is clocked within the range of the spine's
# other registers at this corner. ECO_FLOPS is the table of the new flops
# (build/eco/target/flops.tsv), and ECO_RANGE_WIDEN widens the range, in ns,
# for a run that shows the check failing (a negative value narrows it).
source [file join [file dirname [info script]] .. flow top_flat.tcl]
set edge [latency [get_ports clk] ^]

# the leaves that gained a sink
set source [open $::env(ECO_FLOPS)]
set leaves {}
foreach line [split [string trim [read $source]] "\n"] {
  set name [lindex [split $line "\t"] 0]
  set pin [get_pins -quiet "[string map {[ \\[ ] \\]} $name]/CLK"]
  if {[llength $pin] != 1} {
    error "no clock pin of new flop $name"
  }
  lappend leaves [get_full_name [get_nets -of_objects $pin]]
}
close $source
set leaves [lsort -unique $leaves]

set on_leaves {}
set others {}
foreach pin $::spine {
  set value [expr {[latency $pin ^] - $edge}]
  if {[get_full_name [get_nets -of_objects $pin]] in $leaves} {
    lappend on_leaves [list [get_full_name $pin] $value]
  } else {
    lappend others $value
  }
}
set others [lsort -real $others]
set low [expr {[lindex $others 0] - $::env(ECO_RANGE_WIDEN)}]
set high [expr {[lindex $others end] + $::env(ECO_RANGE_WIDEN)}]
puts [format "eco_clock %s: %d other spine registers from %.3f to %.3f ns, %d registers on %d leaves that gained sinks" \
  $::env(VIEWS_CORNER) [llength $others] [lindex $others 0] [lindex $others end] [llength $on_leaves] [llength $leaves]]

set outside 0
set earliest ""
set latest ""
foreach item $on_leaves {
  lassign $item pin value
  if {$earliest eq "" || $value < $earliest} { set earliest $value }
  if {$latest eq "" || $value > $latest} { set latest $value }
  if {$value < $low || $value > $high} {
    puts [format "eco_clock %s: %s at %.3f ns, outside %.3f to %.3f ns" $::env(VIEWS_CORNER) $pin $value $low $high]
    incr outside
  }
}
if {[llength $on_leaves] == 0} {
  puts "FAIL eco_clock/$::env(VIEWS_CORNER): no register on the new flops' leaves"
} elseif {$outside} {
  puts "FAIL eco_clock/$::env(VIEWS_CORNER): $outside of [llength $on_leaves] outside the range"
} else {
  puts [format "PASS eco_clock/%s: %d registers from %.3f to %.3f ns, within %.3f to %.3f ns" \
    $::env(VIEWS_CORNER) [llength $on_leaves] $earliest $latest $low $high]
}
