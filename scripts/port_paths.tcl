# Handshake port paths, one extraction

foreach name {PORT_PATHS_LIBS PORT_PATHS_NETLIST PORT_PATHS_SPEF PORT_PATHS_SDC PORT_PATHS_OUT PORT_PATHS_FLOOR} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}

# Load the top at the slow corner, the partitions as their slow view
foreach lib $::env(PORT_PATHS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(PORT_PATHS_NETLIST)
link_design sme_top
read_spef $::env(PORT_PATHS_SPEF)
set ::clock_tree_built 1
source $::env(PORT_PATHS_SDC)
set_propagated_clock [all_clocks]

# Write each handshake's worst path from a clock launch and its slack, and
# the worst slack of every path group. A handshake gated by rst_n also has
# a bounded path from that port, which is not its output budget's.
set out [open $::env(PORT_PATHS_OUT) w]
set short 0
foreach port {s_left_tready s_right_tready m_depth_tvalid} {
  set paths [find_timing_paths -path_delay max -from [get_clocks clk] -to [get_ports $port] -group_path_count 1]
  if {[llength $paths] != 1} {
    error "no setup path to $port"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  puts $out "port\t$port\t$start\t[format %.4f $slack]"
  puts [format "port_paths: %-15s from %-40s %+.3f ns" $port $start $slack]
  if {$slack < $::env(PORT_PATHS_FLOOR)} {
    puts "port_paths: $port keeps less than $::env(PORT_PATHS_FLOOR) ns"
    incr short
  }
  report_checks -path_delay max -from [get_clocks clk] -to [get_ports $port] -format full_clock_expanded -digits 3 > $::env(PORT_PATHS_OUT).$port.rpt
}
with_output_to_variable text {
  report_checks -path_delay max -format slack_only
}
foreach line [split $text "\n"] {
  if {[regexp {^(\S.*\S)\s+(-?[0-9.]+)\s*$} $line -> group slack]} {
    puts $out "group\t$group\t-\t$slack"
    puts [format "port_paths: group %-20s %+.3f ns" $group $slack]
  }
}
close $out
if {$short > 0} {
  puts "FAIL port_paths: $short of 3 handshakes below $::env(PORT_PATHS_FLOOR) ns"
  exit 1
}
puts "PASS port_paths: 3 of 3 handshakes at $::env(PORT_PATHS_FLOOR) ns or more"
