# Final timing and static drop

# Read the extraction into each corner, scaled as the sign-off scales it.
# The stock report reads the nominal extraction into every corner.
read_corner_extractions $::env(RESULTS_DIR)/6_final.spef

source $::env(FLOW_DIR)/stage_summary.tcl
write_stage_summary 6_final

# The stock report's drop analysis is off in config.mk. It takes setRC.tcl's
# signal-wire fits as layer resistances, and the activity propagated from
# the inputs, which overstates the power of the top's spine several times.

# Sheet (ohm per square) and via (ohm per cut) resistances of the kit's
# high-resistance corner, from its Magic extraction rules
# (ihp-sg13g2-extract.tech, variants hrhc and hrlc), which the technology
# LEF sg13g2_tech.lef also gives. set_layer_rc takes setRC.tcl's units,
# kilohm per micron of a wire of the layer's width and kilohm per cut.
set tech [ord::get_db_tech]
foreach {layer ohms} {
  Metal1 0.135 Metal2 0.103 Metal3 0.103 Metal4 0.103 Metal5 0.103
  TopMetal1 0.021 TopMetal2 0.0145
} {
  set width [ord::dbu_to_microns [[$tech findLayer $layer] getWidth]]
  set_layer_rc -layer $layer -resistance [expr {$ohms / $width / 1000.0}]
}
foreach {layer ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
}

# set one activity on every net but the clocks
set_power_activity -global -activity $::env(DROP_ACTIVITY) -duty 0.5

# open the drop report and the summary
set block [ord::get_db_block]
set source_layer $::env(DROP_SOURCE_LAYER)
set drop [open $::env(REPORTS_DIR)/6_drop.rpt w]
set summary [open $::env(REPORTS_DIR)/6_final_summary.txt a]
puts $drop "Static drop estimate at the slow corner, with every net but the clocks at\
  $::env(DROP_ACTIVITY) transitions a clock period, fed at the supply pins on $source_layer"
puts $drop [format "%-6s %9s %9s %9s %9s %8s" net supply_v power_w drop_mv drop_pct sources]

foreach {name supply} $::env(DROP_NETS_VOLTAGES) {
  # The solver feeds a net at its pins, whatever source type it is given,
  # so each supply net must have pins on the source layer alone.
  set layers {}
  set sources 0
  foreach bterm [[$block findNet $name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
        incr sources
      }
    }
  }
  set layers [lsort -unique $layers]
  if {$layers ne [list $source_layer]} {
    error "$name has pins on {$layers}, not on $source_layer alone"
  }

  # solve the net and take the solver's figures
  set_pdnsim_net_voltage -net $name -voltage $supply
  with_output_to_variable text {
    analyze_power_grid -net $name -corner slow -error_file $::env(REPORTS_DIR)/6_drop_$name.rpt
  }
  puts $text
  regexp -line {^Total power\s*:\s*(\S+)} $text -> watts
  regexp -line {^Worstcase IR drop\s*:\s*(\S+)} $text -> volts
  regexp -line {^Percentage drop\s*:\s*(\S+)} $text -> percent
  puts $drop [format "%-6s %9.2f %9.2e %9.2f %9.2f %8d" $name $supply $watts \
    [expr {$volts * 1000}] $percent $sources]
  puts $summary [format "drop_estimate_%s_pct %.2f" $name $percent]
}

foreach inst [partitions] {
  puts $drop "Left out: [$inst getName], whose timing views carry no power."
}
close $summary
close $drop
puts [exec cat $::env(REPORTS_DIR)/6_drop.rpt]
