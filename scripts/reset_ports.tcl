# Reset assertion delay to the handshakes

foreach name {RESET_PORTS_LIBS RESET_PORTS_NETLIST RESET_PORTS_SPEF RESET_PORTS_SDC RESET_PORTS_GATES} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}

# Load the top at the slow corner, the partitions as their slow view
foreach lib $::env(RESET_PORTS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(RESET_PORTS_NETLIST)
link_design sme_top
read_spef $::env(RESET_PORTS_SPEF)
set ::clock_tree_built 1
source $::env(RESET_PORTS_SDC)
set_propagated_clock [all_clocks]

# Time through the flip-flops' asynchronous clear
set sta_preset_clear_arcs_enabled 1

# Leave the clock's own launches out, so that every falling arrival comes
# from rst_n through the asynchronous clears
set masters {}
foreach cell [all_registers -edge_triggered] {
  lappend masters [get_property $cell ref_name]
}
foreach master [lsort -unique $masters] {
  if {![string match sg13g2_*df* $master]} continue
  set_disable_timing -from CLK -to Q [get_lib_cells */$master]
}

# Latest fall of each pin, counted from the fall of rst_n
set origin [get_property [get_ports rst_n] arrival_max_fall]
proc fall {object} {
  set arrival [get_property $object arrival_max_fall]
  if {$arrival eq ""} {
    error "no falling arrival at [get_full_name $object]"
  }
  return [expr {$arrival - $::origin}]
}

# The last reset pin of each unit, the gate's inputs and the port
foreach {port unit gate} [concat {*}[lmap {port gate} $::env(RESET_PORTS_GATES) {list $port [dict get {s_left_tready u_input_left s_right_tready u_input_right m_depth_tvalid u_output} $port] $gate}]] {
  set latest 0
  set latest_pin ""
  set pins [get_pins -hierarchical $unit.*/RESET_B]
  foreach pin $pins {
    set arrival [fall $pin]
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
  }
  puts [format "reset_ports: %-15s %d reset pins of %s, the last low at %.3f ns (%s)" $port [llength $pins] $unit $latest $latest_pin]
  foreach pin {A B} {
    puts [format "reset_ports: %-15s %s/%s low at %.3f ns" $port $gate $pin [fall [get_pins $gate/$pin]]]
  }
  puts [format "reset_ports: %-15s the port low at %.3f ns at the latest" $port [fall [get_ports $port]]]
}
