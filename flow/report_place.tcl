# Placement reports

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set reports $::env(REPORTS_DIR)
write_def $::env(RESULTS_DIR)/3_place.def

# utilization, cells and memories over the die
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
set buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match sg13g2_buf_* [$master getName]]} {
      incr buffers
    }
  }
}
set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
set summary [open $reports/3_place_summary.txt w]
puts $summary [format "die_um %.2f %.2f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts $summary [format "die_area_mm2 %.4f" [expr {$die_area / 1e6}]]
puts $summary [format "cells %d" $cells]
puts $summary [format "cells_without_buffers %d" [expr {$cells - $buffers}]]
puts $summary [format "cell_area_um2 %.0f" $cell_area]
puts $summary [format "macro_area_um2 %.0f" $macro_area]
puts $summary [format "utilization %.4f" [expr {($cell_area + $macro_area) / $die_area}]]

# setup at the slow corner, hold at both
puts $summary [format "setup_wns_ns %.3f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ns %.3f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ns %.3f" [sta::worst_slack -min]]
report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -fields {slew cap fanout} \
  > $reports/3_place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt

# hold at every memory input, each corner
set memory_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend memory_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
set memory_hold [open $reports/3_place_memory_hold.rpt w]
foreach corner $::env(CORNERS) {
  with_output_to_variable text {
    report_checks -path_delay min -scenes $corner -to $memory_pins -format end \
      -group_path_count 100000 -endpoint_path_count 1
  }
  puts $memory_hold "corner $corner\n$text"
  set worst 1e9
  set failing 0
  set found 0
  foreach line [split $text "\n"] {
    if {[regexp {^\S+/A_\S+ \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> slack]} {
      set worst [expr {min($worst, $slack)}]
      incr found
      if {$slack < 0} {
        incr failing
      }
    }
  }
  puts $summary [format "memory_hold_%s_ns %.3f" $corner $worst]
  puts $summary [format "memory_hold_%s_failing %d of %d" $corner $failing $found]
}
close $memory_hold

# global-route congestion of the placed design
source $::env(FASTROUTE_TCL)
with_output_to_variable routing {
  global_route -allow_congestion -verbose -congestion_report_file $reports/3_place_congestion.rpt
}
puts $routing
if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $routing -> horizontal vertical overflow]} {
  error "global route: no overflow figure in the report"
}
puts $summary "global_route_overflow $overflow"
puts $summary "global_route_max_overflow_h_v $horizontal $vertical"
close $summary
