# Stage summary

source $::env(FLOW_DIR)/clock_arrival.tcl

# Worst slack of each path group on one side (max or min) at one corner. A
# group's name can hold spaces, such as the "path delay" group of the
# set_max_delay exceptions.
proc group_slacks {side corner} {
  with_output_to_variable text {
    report_checks -path_delay $side -scenes $corner -format slack_only
  }
  set slacks [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^(\S.*\S)\s+(-?[0-9.]+)\s*$} $line -> group slack]} {
      dict set slacks $group $slack
    }
  }
  if {[dict size $slacks] == 0} {
    error "no $side slack at $corner"
  }
  return $slacks
}

# Worst slack and failing count of the checks at some pins, one corner.
proc pin_slacks {side corner pins} {
  with_output_to_variable text {
    report_checks -path_delay $side -scenes $corner -to $pins -format end \
      -group_path_count 100000 -endpoint_path_count 1
  }
  set worst 1e9
  set failing 0
  set found 0
  foreach line [split $text "\n"] {
    if {[regexp {^\S+/\S+ \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> slack]} {
      set worst [expr {min($worst, $slack)}]
      incr found
      if {$slack < 0} {
        incr failing
      }
    }
  }
  return [list $worst $failing $found $text]
}

# Count the limit violations of one kind.
proc limit_violations {kind} {
  with_output_to_variable text {
    report_check_types -violators $kind
  }
  return [regexp -all {VIOLATED} $text]
}

# hardened partitions of a top
proc partitions {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ne $::env(SRAM_MASTER)} {
      lappend found $inst
    }
  }
  return $found
}

# Mean latency of a partition's registers at one corner, from its summary.
proc partition_latency {corner} {
  set text [exec cat $::env(PARTITION_SUMMARY)]
  if {![regexp -line "^register_latency_${corner}_ns \\S+ (\\S+) " $text -> mean]} {
    error "no register latency at $corner in $::env(PARTITION_SUMMARY)"
  }
  return $mean
}

proc write_stage_summary {stage} {
  set block [ord::get_db_block]
  set reports $::env(REPORTS_DIR)
  set clock $::env(CLOCK_NAME)
  set summary [open $reports/${stage}_summary.txt w]

  # cells, area and utilization
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set hold_cells 0
  set clock_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [string match sg13g2_fill_* [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match hold* [$inst getName]]} {
      incr hold_cells
    }
    if {[string match clk* [$inst getName]]} {
      incr clock_cells
    }
  }
  set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
  puts $summary [format "die_um %.2f %.2f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
  puts $summary "cells $cells"
  puts $summary "clock_cells $clock_cells"
  puts $summary "hold_cells $hold_cells"
  puts $summary [format "cell_area_um2 %.0f" $cell_area]
  puts $summary [format "utilization %.4f" [expr {($cell_area + $macro_area) / $die_area}]]

  # slack at each corner, worst and of each path group
  foreach corner $::env(CORNERS) {
    foreach side {max min} check {setup hold} {
      set slacks [group_slacks $side $corner]
      puts $summary [format "%s_wns_%s_ns %.3f" $check $corner [tcl::mathfunc::min {*}[dict values $slacks]]]
      dict for {group slack} $slacks {
        puts $summary [format "%s_slack_%s_ns \"%s\" %.3f" $check $corner $group $slack]
      }
    }
  }
  report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack \
    -fields {slew cap fanout} > $reports/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} > $reports/${stage}_hold.rpt
  report_check_types -violators -max_slew -max_capacitance -max_fanout > $reports/${stage}_electrical.rpt
  foreach kind {max_slew max_capacitance max_fanout} {
    puts $summary "${kind}_violations [limit_violations -$kind]"
  }

  # Register latency and spread, and the memories' offset, at each corner.
  set registers {}
  foreach pin [all_registers -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock]} continue
    lappend registers $pin
  }
  set clock_report [open $reports/${stage}_clock.rpt w]
  foreach corner $::env(CORNERS) {
    set times [lmap pin $registers {pin_clock_arrival $pin $clock $corner}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set early [tcl::mathfunc::min {*}$times]
    set late [tcl::mathfunc::max {*}$times]
    set memory [memory_clock_arrival $clock $corner]
    puts $summary [format "register_latency_%s_ns %.3f %.3f %.3f" $corner $early $mean $late]
    puts $summary [format "register_spread_%s_ns %.3f" $corner [expr {$late - $early}]]
    puts $summary [format "memory_clock_%s_ns %.3f" $corner $memory]
    puts $summary [format "memory_offset_%s_ns %.3f" $corner [expr {$mean - $memory}]]

    # Partition registers arrive at the pin's time plus the partition's own
    # mean latency, which its final summary gives.
    foreach inst [partitions] {
      set pin [get_pins "[$inst getName]/$clock"]
      set arrival [expr {[pin_clock_arrival $pin $clock $corner] + [partition_latency $corner]}]
      puts $summary [format "partition_registers_%s_%s_ns %.3f, %+.3f from the mean" \
        [$inst getName] $corner $arrival [expr {$arrival - $mean}]]
    }
    puts $clock_report "corner $corner"
    foreach pin [memory_clock_pins] {
      puts $clock_report [format "  %s %.3f" [get_full_name $pin] [pin_clock_arrival $pin $clock $corner]]
    }
    with_output_to_variable text {
      report_clock_skew -scenes $corner
      report_clock_latency -scenes $corner
    }
    puts $clock_report $text
  }
  close $clock_report

  # setup and hold at every memory input, each corner
  set memory_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "A_CLK"} {
        lappend memory_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  set memory_report [open $reports/${stage}_memory_pins.rpt w]
  foreach corner $::env(CORNERS) {
    foreach side {min max} name {hold setup} {
      lassign [pin_slacks $side $corner $memory_pins] worst failing found text
      puts $memory_report "$name, corner $corner\n$text"
      puts $summary [format "memory_%s_%s_ns %.3f" $name $corner $worst]
      puts $summary "memory_${name}_${corner}_failing $failing of $found"
    }
  }
  close $memory_report
  close $summary
  puts "Summary of $stage:"
  puts [exec cat $reports/${stage}_summary.txt]
}
