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
      set best [list $arrival "[get_full_name $gate]/$pin"]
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

# Judge each handshake as its receiver sees it. The port's fall plus its
# output delay must come no later than the unit's first reset pin, taken
# from the earlier of both passes, less the clock skew across the unit's
# registers. The port's own lead on that pin is reported too.
set report [open $::env(RESET_PORTS_OUT) w]
puts $report [join {corner port through port_ns unit reset_pins tied earliest_ns earliest_pin margin_ns verdict output_delay_ns seen_ns skew_ns seen_margin_ns} "\t"]
set failed 0
foreach {port unit} $units {
  set earliest 1e9
  set earliest_pin ""
  set tied_pins 0
  set pins [get_pins -hierarchical $unit.*/RESET_B]
  set clocks {}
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
    if {$time < $earliest} {
      set earliest $time
      set earliest_pin $name
    }
    foreach clock_pin [get_pins -of_objects [get_property $pin instance]] {
      if {[get_property $clock_pin lib_pin_name] eq "CLK"} {
        lappend clocks [arrival $clock_pin arrival_max_rise] [arrival $clock_pin arrival_min_rise]
      }
    }
  }
  if {$earliest_pin eq ""} {
    error "no reset pin of $unit has a falling arrival from rst_n"
  }
  if {[llength $clocks] == 0 || "" in $clocks} {
    error "the registers of $unit have no clock arrival"
  }
  set skew [expr {[tcl::mathfunc::max {*}$clocks] - [tcl::mathfunc::min {*}$clocks]}]
  lassign [dict get $fall $port] port_time through
  set port_time [expr {$port_time - $origin_late}]
  set delay [output_delay $port]
  set seen [expr {$port_time + $delay}]
  set margin [expr {$earliest - $port_time}]
  set seen_margin [expr {$earliest - $skew - $seen}]
  set verdict [expr {$seen_margin >= 0 ? "PASS" : "FAIL"}]
  if {$seen_margin < 0} {
    incr failed
  }
  puts $report [join [list $corner $port $through [format %.3f $port_time] $unit [llength $pins] $tied_pins \
    [format %.3f $earliest] $earliest_pin [format %.3f $margin] $verdict $delay [format %.3f $seen] \
    [format %.3f $skew] [format %.3f $seen_margin]] "\t"]
  puts [format "reset_ports: %s %s %-15s low at %.3f ns through %s, the first of %d reset pins of %s at %.3f ns (%s), margin %.3f ns; seen with its %s ns output delay at %.3f ns, skew %.3f ns, receiver's margin %.3f ns" \
    $verdict $corner $port $port_time $through [expr {[llength $pins] - $tied_pins}] $unit $earliest $earliest_pin $margin $delay $seen $skew $seen_margin]
}
close $report
if {$failed > 0} {
  error "$failed handshakes can be seen high by their receivers after the first reset pin of their unit falls, at the $corner corner"
}
