# ECO repair procedures

# Open the stage's summary; record writes a figure to it and to the log.
proc eco_summary {name} {
  set ::summary [open $::env(REPORTS_DIR)/$name w]
}

proc record {key value} {
  puts $::summary "$key $value"
  puts "ECO: $key $value"
}

# the cells that the ECO added, fill left out
proc eco_new_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "FIRM" && ![string match *fill* [[$inst getMaster] getName]]} {
      lappend cells [$inst getName]
    }
  }
  return $cells
}

proc eco_signal_net {net} {
  return [expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && ![string match clknet* [$net getName]]}]
}

# the signal nets of some cells
proc eco_nets_of {cells} {
  set block [ord::get_db_block]
  set nets {}
  foreach name $cells {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[eco_signal_net [$iterm getNet]]} {
        lappend nets [[$iterm getNet] getName]
      }
    }
  }
  return [lsort -unique $nets]
}

# the timing ends that the outputs of some cells reach
proc eco_ends {cells} {
  return [get_fanout -from [get_pins -of_objects [get_cells $cells] -filter "direction == output"] \
    -endpoints_only -flat]
}

# the clock pins of the registers of some ends
proc eco_clock_pins {ends} {
  set pins {}
  foreach end $ends {
    set clock [get_pins -quiet -of_objects [get_cells -quiet -of_objects $end] -filter "name == CLK"]
    if {[llength $clock]} {
      lappend pins $clock
    }
  }
  return [lsort -unique $pins]
}

# the signal nets of the worst path to each of some ends
proc eco_path_nets {ends} {
  set block [ord::get_db_block]
  set nets {}
  foreach path [find_timing_paths -path_delay max -to $ends -group_path_count [expr {[llength $ends] + 100}] \
    -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set net [get_nets -quiet -of_objects [get_property $point pin]]
      if {[llength $net] && [eco_signal_net [$block findNet [get_full_name $net]]]} {
        lappend nets [get_full_name $net]
      }
    }
  }
  return [lsort -unique $nets]
}

# Hold every start cell and every net but the given ones, and return what
# was held.
proc eco_hold {free} {
  set block [ord::get_db_block]
  set free [lsort $free]
  set cells {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"} {
      lappend cells [$inst getName]
    }
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [lsearch -sorted $free [$net getName]] < 0} {
      lappend nets [$net getName]
    }
  }
  set_dont_touch [get_cells $cells]
  set_dont_touch [get_nets $nets]
  return [list $cells $nets]
}

proc eco_release {held} {
  lassign $held cells nets
  unset_dont_touch [get_cells $cells]
  unset_dont_touch [get_nets $nets]
}
