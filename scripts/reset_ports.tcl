# Reset assertion at the handshakes against the units behind them

foreach name {RESET_PORTS_LIBS RESET_PORTS_NETLIST RESET_PORTS_SPEF RESET_PORTS_SDC RESET_PORTS_CORNER RESET_PORTS_OUT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set corner $::env(RESET_PORTS_CORNER)

# one corner in this session, the partitions as their views
foreach lib $::env(RESET_PORTS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(RESET_PORTS_NETLIST)
link_design sme_top
read_spef $::env(RESET_PORTS_SPEF)
set ::clock_tree_built 1
source $::env(RESET_PORTS_SDC)
set_propagated_clock [all_clocks]
set period [get_property [get_clocks clk] period]

# The early falls need the hold analysis that the constraints turn off for
# rst_n
unset_path_exceptions -hold -from [get_ports rst_n]

# An arrival, or nothing where no path reaches (which the timer gives as
# an infinite time)
proc arrival {object property} {
  set value [get_property $object $property]
  if {$value eq "" || [string match -nocase *inf* $value]} {
    return ""
  }
  return $value
}

# Each handshake's output delay, which its receiver's setup takes from the
# time the port falls
proc output_delay {port} {
  set channel [open $::env(RESET_PORTS_SDC)]
  set text [read $channel]
  close $channel
  foreach line [split $text "\n"] {
    if {[regexp {^\s*set_output_delay\s.*-max\s+([0-9.]+)\s+\[get_ports\s+\{?([^\]\}]+)\}?\]} $line -> delay names]} {
      foreach name $names {
        if {[string match $name $port]} {
          return $delay
        }
      }
    }
  }
  error "the constraints give $port no output delay"
}

# The setup uncertainty of clk, which the receiver's edge carries too
proc setup_uncertainty {} {
  set channel [open $::env(RESET_PORTS_SDC)]
  set text [read $channel]
  close $channel
  if {![regexp -line {^\s*set_clock_uncertainty\s+-setup\s+([0-9.]+)\s+\[get_clocks clk\]} $text -> value]} {
    error "the constraints give clk no setup uncertainty"
  }
  return $value
}

# A reset pin with no falling arrival must be tied off
proc tied {pin} {
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    if {[string match sg13g2_tie* [get_property [get_property $driver instance] ref_name]]} {
      return 1
    }
  }
  return 0
}

# The AND gate that drives a port through buffers and pairs of inverters
proc port_gate {port} {
  set net [get_nets $port]
  set inverted 0
  while {1} {
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "the net [get_full_name $net] towards $port has [llength $driver] drivers"
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set inverted [expr {$inverted ^ [string match sg13g2_inv_* $master]}]
      set net [get_nets -of_objects [get_pins [get_full_name $cell]/A]]
    } elseif {[string match sg13g2_and2_* $master] && !$inverted} {
      return $cell
    } else {
      error "$port is driven by [get_full_name $cell] ($master)[expr {$inverted ? " through an odd number of inverters" : ""}], not by an AND gate"
    }
  }
}

# An AND gate's output falls with its first input to fall, so time the
# port through each input alone and take the earlier
proc port_fall {port} {
  set gate [port_gate $port]
  set best ""
  foreach pin {A B} {
    set other [expr {$pin eq "A" ? "B" : "A"}]
    set_disable_timing -from $other -to X $gate
    set arrival [arrival [get_ports $port] arrival_max_fall]
    unset_disable_timing -from $other -to X $gate
    if {$arrival ne "" && ($best eq "" || $arrival < [lindex $best 0])} {
      set best [list $arrival "[get_full_name $gate]/$pin" "[get_full_name $gate]/$other"]
    }
  }
  if {$best eq ""} {
    error "$port has no falling arrival from rst_n"
  }
  return $best
}

# First pass: only rst_n launches, through the flip-flops' asynchronous
# clears and the gates, so every falling arrival comes from its fall. Late
# for the ports, early for the reset pins and the synchronizer's input.
set sta_preset_clear_arcs_enabled 1
set masters {}
foreach cell [all_registers -edge_triggered] {
  lappend masters [get_property $cell ref_name]
}
set masters [lsort -unique $masters]
foreach master $masters {
  if {[string match sg13g2_*df* $master]} {
    set_disable_timing -from CLK -to Q [get_lib_cells */$master]
  }
}
set origin_late [arrival [get_ports rst_n] arrival_max_fall]
set origin_early [arrival [get_ports rst_n] arrival_min_fall]
if {$origin_late eq "" || $origin_early eq ""} {
  error "rst_n has no falling arrival"
}
set units {s_left_tready u_input_left s_right_tready u_input_right m_depth_tvalid u_output}
set direct {}
foreach {port unit} $units {
  dict set fall $port [port_fall $port]
  foreach pin [get_pins -hierarchical $unit.*/RESET_B] {
    set early [arrival $pin arrival_min_fall]
    if {$early ne ""} {
      dict set direct [get_full_name $pin] [expr {$early - $origin_early}]
    }
  }
}
set first_stage [get_cells u_reset_sync.stage1*]
set sampled [arrival [get_pins [get_full_name $first_stage]/D] arrival_min_fall]

# Report how far both edges of the synchronizer's clear trail rst_n, and by
# how much its low time can shrink
set clear [get_pins [get_full_name [get_cells u_reset_sync.stage2*]]/RESET_B]
set origin_rise_late [arrival [get_ports rst_n] arrival_max_rise]
set origin_rise_early [arrival [get_ports rst_n] arrival_min_rise]
set clear_times {}
foreach {property origin} [list arrival_min_fall $origin_early arrival_max_fall $origin_late \
    arrival_min_rise $origin_rise_early arrival_max_rise $origin_rise_late] {
  set time [arrival $clear $property]
  if {$time eq "" || $origin eq ""} {
    error "the synchronizer's clear has no $property from rst_n"
  }
  lappend clear_times [expr {$time - $origin}]
}
lassign $clear_times fall_early fall_late rise_early rise_late
puts [format "reset_ports: %s the synchronizer's clear falls %.3f to %.3f ns and rises %.3f to %.3f ns after rst_n, so its low time changes by %.3f ns at least" \
  $corner $fall_early $fall_late $rise_early $rise_late [expr {$rise_early - $fall_late}]]

# For the release, each gate's register input must have fallen before its
# rst_n input rises again after the shortest reset
foreach {port unit} $units {
  lassign [dict get $fall $port] port_time through register_input
  set cleared [arrival [get_pins $register_input] arrival_max_fall]
  set reopened [arrival [get_pins $through] arrival_min_rise]
  if {$cleared eq "" || $reopened eq ""} {
    error "$port's gate has no fall from rst_n at $register_input or no rise at $through"
  }
  dict set release $port [list [expr {$cleared - $origin_late}] [expr {$reopened - $origin_rise_early}]]
}

# Second pass: the clock launches too. A synchronizer whose first stage
# samples rst_n clears the spine one period after the edge that samples
# the fall, which comes no sooner than the fall's arrival at its input.
foreach master $masters {
  if {[string match sg13g2_*df* $master]} {
    unset_disable_timing -from CLK -to Q [get_lib_cells */$master]
  }
}
set clocked_origin ""
if {$sampled ne ""} {
  set first_clock [arrival [get_pins [get_full_name $first_stage]/CLK] arrival_max_rise]
  if {$first_clock eq ""} {
    error "the synchronizer's first stage has no clock arrival"
  }
  set clocked_origin [expr {$sampled - $origin_early - $first_clock + $period}]
}

# Judge each handshake as its receiver sees it. The receiver samples the
# port on the clock at the constraints' reference pin, early and less the
# setup uncertainty, and a register of the unit is in reset at an edge if
# its reset pin falls before that edge reaches it, late. The port's fall
# plus its output delay must come first for every register of the unit.
# Judge the release too: after the shortest reset, low over 4 rising edges
# and so just over 3 periods, the gate's register input must fall before its
# rst_n input rises again. RESET_PORTS_LOW_EDGES sets another minimum.
set reference [lindex $outside [expr {[lsearch -exact $outside -reference_pin] + 1}]]
if {[lsearch -exact $outside -reference_pin] < 0 || $reference eq ""} {
  error "the constraints' port budgets name no reference pin"
}
set reference_clock [arrival $reference arrival_min_rise]
if {$reference_clock eq ""} {
  error "the reference pin [get_full_name $reference] has no clock arrival"
}
puts [format "reset_ports: %s the port budgets' reference pin %s has its clock at %.3f ns, early" \
  $corner [get_full_name $reference] $reference_clock]
set uncertainty [setup_uncertainty]
set low_edges 4
if {[info exists ::env(RESET_PORTS_LOW_EDGES)]} {
  set low_edges $::env(RESET_PORTS_LOW_EDGES)
}
set shortest [expr {($low_edges - 1) * $period}]
set report [open $::env(RESET_PORTS_OUT) w]
puts $report [join {corner period_ns port through port_ns output_delay_ns seen_ns unit reset_pins tied earliest_ns \
  binding_pin binding_reset_ns binding_clock_ns reference_clock_ns uncertainty_ns margin_ns \
  register_cleared_ns reopened_ns shortest_reset_ns release_margin_ns verdict} "\t"]
set failed 0
foreach {port unit} $units {
  set earliest 1e9
  set binding ""
  set tied_pins 0
  set pins [get_pins -hierarchical $unit.*/RESET_B]
  foreach pin $pins {
    set name [get_full_name $pin]
    set times {}
    if {[dict exists $direct $name]} {
      lappend times [dict get $direct $name]
    }
    set launched [arrival $pin arrival_min_fall]
    if {$clocked_origin ne "" && $launched ne ""} {
      lappend times [expr {$clocked_origin + $launched}]
    }
    if {[llength $times] == 0} {
      if {![tied $pin]} {
        error "$name has no falling arrival from rst_n and is not tied off"
      }
      incr tied_pins
      continue
    }
    set time [tcl::mathfunc::min {*}$times]
    set clock_pin [get_pins -quiet [get_full_name [get_property $pin instance]]/CLK]
    set clock [expr {[llength $clock_pin] ? [arrival $clock_pin arrival_max_rise] : ""}]
    if {$clock eq ""} {
      error "the register of $name has no clock arrival"
    }
    if {$time < $earliest} {
      set earliest $time
    }
    if {$binding eq "" || $time - $clock < [lindex $binding 1] - [lindex $binding 2]} {
      set binding [list $name $time $clock]
    }
  }
  if {$binding eq ""} {
    error "no reset pin of $unit has a falling arrival from rst_n"
  }
  lassign $binding binding_pin binding_time binding_clock
  lassign [dict get $fall $port] port_time through
  set port_time [expr {$port_time - $origin_late}]
  set delay [output_delay $port]
  set seen [expr {$port_time + $delay}]
  set margin [expr {$binding_time - $binding_clock + $reference_clock - $uncertainty - $seen}]
  lassign [dict get $release $port] cleared reopened
  set release_margin [expr {$shortest + $reopened - $cleared}]
  set verdict [expr {$margin >= 0 && $release_margin >= 0 ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  puts $report [join [list $corner [format %.3f $period] $port $through [format %.3f $port_time] $delay [format %.3f $seen] $unit \
    [llength $pins] $tied_pins [format %.3f $earliest] $binding_pin [format %.3f $binding_time] [format %.3f $binding_clock] \
    [format %.3f $reference_clock] $uncertainty [format %.3f $margin] [format %.3f $cleared] [format %.3f $reopened] \
    [format %.3f $shortest] [format %.3f $release_margin] $verdict] "\t"]
  puts [format "reset_ports: %s %s %.3f ns %-15s low at %.3f ns through %s, seen with its %s ns output delay at %.3f ns; %s first of %d reset pins at %.3f ns, binding %s at %.3f ns against its clock at %.3f ns and the reference's at %.3f ns, less %s ns uncertainty: receiver's margin %.3f ns; register input cleared at %.3f ns, rst_n input back %.3f ns after the rise, release margin %.3f ns after a %.3f ns reset" \
    $verdict $corner $period $port $port_time $through $delay $seen $unit [expr {[llength $pins] - $tied_pins}] $earliest \
    $binding_pin $binding_time $binding_clock $reference_clock $uncertainty $margin $cleared $reopened $release_margin $shortest]
}
close $report
if {$failed > 0} {
  error "$failed handshakes fail the receiver's view or the release at the $corner corner with a $period ns clock"
}
