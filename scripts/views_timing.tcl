# Port timing of the top, flat or through its timing model

set subject $::env(VIEWS_SUBJECT)
set root [file normalize [file dirname [info script]]/..]
set started [clock milliseconds]

proc say {text} {
  puts "$::subject: $text"
  flush stdout
}

# load the flat layout, or the model alone in a shell
if {$subject eq "flat"} {
  source $root/flow/top_flat.tcl
  say "linked and read [llength $partitions] partitions, [llength $spine] spine registers"
} elseif {$subject eq "model"} {
  foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(VIEWS_SHELL)
  link_design sme_top_shell
  set ::clock_tree_built 1
  source $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]
  say "linked the model $::env(VIEWS_LIBS)"
} else {
  error "unknown subject $subject: flat or model"
}

# The model holds no uncertainty and no exception, and counts from the
# clock pin. So both sides are timed with zero port delays and uncertainty,
# and with the reset's setup bound lifted, which the model times as a
# recovery check against clk. The ports take virtual clocks of their own,
# so that register paths and paths from port to port stay apart.
set period [get_property [get_clocks clk] period]
create_clock -name port_inputs -period $period
create_clock -name port_outputs -period $period
unset_path_exceptions -setup -from [get_ports rst_n]
set_clock_uncertainty -setup 0 [get_clocks clk]
set_clock_uncertainty -hold 0 [get_clocks clk]
set inputs [lsort -command {apply {{a b} {string compare [get_name $a] [get_name $b]}}} [all_inputs -no_clocks]]
set outputs [lsort -command {apply {{a b} {string compare [get_name $a] [get_name $b]}}} [all_outputs]]
set_input_delay 0 -clock port_inputs $inputs
set_output_delay 0 -clock port_outputs $outputs

# find the least slack over all path groups
proc worst {args} {
  set least ""
  foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$least eq "" || $slack < $least} {
      set least $slack
    }
  }
  return $least
}

proc row {kind port edge value} {
  set value [expr {$value eq "" ? "-" : [format %.5f $value]}]
  puts $::rows [join [list $kind $port $edge $value] \t]
}

set rows [open $::env(VIEWS_ROWS) w]

# time the setup and hold of each input
foreach port $inputs {
  foreach edge {rise fall} {
    set late [worst -${edge}_from $port -to [get_clocks clk] -path_delay max]
    set early [worst -${edge}_from $port -to [get_clocks clk] -path_delay min]
    row setup [get_name $port] $edge [expr {$late eq "" ? "" : $period - $late}]
    row hold [get_name $port] $edge [expr {$early eq "" ? "" : -$early}]
  }
}

# time the clock to each output
foreach port $outputs {
  foreach edge {rise fall} {
    set late [worst -from [get_clocks clk] -${edge}_to $port -path_delay max]
    set early [worst -from [get_clocks clk] -${edge}_to $port -path_delay min]
    row late [get_name $port] $edge [expr {$late eq "" ? "" : $period - $late}]
    row early [get_name $port] $edge $early
  }
}

# time the paths from inputs to outputs
foreach port $inputs {
  foreach edge {rise fall} {
    foreach side {max min} kind {through_late through_early} {
      foreach end [find_timing_paths -${edge}_from $port -to [get_clocks port_outputs] -path_delay $side \
          -group_path_count 100000 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        row $kind "[get_name $port]>[get_full_name [get_property $end endpoint]]" $edge \
          [expr {$side eq "max" ? $period - $slack : $slack}]
      }
    }
  }
}

# record the period, the port reference and the sign-off's reference register
if {$subject eq "flat"} {
  row period clk rise $period
  row reference clk rise [spine_mean ^]
  row reference clk fall [spine_mean v]
  if {[info exists ::env(VIEWS_SIGNOFF_PIN)] && $::env(VIEWS_SIGNOFF_PIN) ne ""} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $::env(VIEWS_SIGNOFF_PIN)]]
    if {[llength $pin] != 1} {
      error "no pin $::env(VIEWS_SIGNOFF_PIN) in the flat netlist"
    }
    row signoff_pin [get_full_name $pin] rise [expr {[latency $pin ^] - [latency [get_ports clk] ^]}]
  }
}
close $rows
say [format "wrote %s in %.1f s" $::env(VIEWS_ROWS) [expr {([clock milliseconds] - $started) / 1000.0}]]
