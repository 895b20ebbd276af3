# Flat timing of the top with its partitions

# One corner and one mode a session, so that no clock latency mixes corners.
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set root [file normalize [file dirname [info script]]/..]
set side [dict get {slow max fast min} $corner]
set check [dict get {slow setup fast hold} $corner]
set partitions {u_part_sw u_part_nw u_part_se u_part_ne}
set tag "$mode $corner $check"
set started [clock milliseconds]

proc say {text} {
  puts "$::tag: $text"
  flush stdout
}

# Report text of a command, also kept in the session's report file.
proc captured {args} {
  with_output_to_variable text $args
  puts $::report $text
  return $text
}

proc instance_of {name} {
  foreach partition $::partitions {
    if {[string match $partition/* $name]} {
      return $partition
    }
  }
  return top
}

proc seconds {} {
  format "%.1f s" [expr {([clock milliseconds] - $::started) / 1000.0}]
}

file mkdir $out
set report [open $out/${mode}_$corner.rpt w]

# libraries of the corner
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $pdk/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$sram_corner.lib

# one partition definition for its four instances
foreach name {FLAT_PART_NETLIST FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_PART_SPEF} {
  if {![file readable $::env($name)]} {
    error "$name: no file $::env($name)"
  }
}
read_verilog $::env(FLAT_PART_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design sme_top
foreach partition $partitions {
  if {[llength [get_cells $partition]] != 1} {
    error "no instance $partition in the top's netlist"
  }
}
say "linked $::env(FLAT_TOP_NETLIST) with $::env(FLAT_PART_NETLIST) at $cell_corner ([seconds])"

# The partition's own extraction goes under each instance. Its antenna
# diodes are physical cells that the netlists leave out, so the readers
# warn about their pins.
read_spef $::env(FLAT_TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(FLAT_PART_SPEF)
}
say "read $::env(FLAT_TOP_SPEF), and $::env(FLAT_PART_SPEF) under each partition ([seconds])"

# every driver with a load annotated
set text [captured report_parasitic_annotation -report_unannotated]
set unloaded 0
set missing {}
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pins [get_pins -quiet [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]]
  set net [get_nets -quiet -of_objects $pins]
  if {[llength $pins] == 1 && ($net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0)} {
    incr unloaded
  } else {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  error "[llength $missing] drivers without parasitics, first [lindex $missing 0]"
}
say "every loaded net annotated ($unloaded outputs without a load)"

# Read the mode's constraints as sign-off does on a built tree. The
# partitions' registers count toward the mean clock arrival too, so the port
# delays can start from the clock of a register inside a partition.
set ::clock_tree_built 1
source $root/constraints/sme_top_$mode.sdc
set reference [expr {[llength $outside] > 2 ? "the clock at [get_full_name [lindex $outside 3]]" : "the ideal clock"}]
say "read sme_top_$mode.sdc, port delays from $reference ([seconds])"

# worst slack and total negative slack
set flag [expr {$side eq "max" ? "-max" : "-min"}]
regexp {(-?[0-9.]+)\s*$} [string trim [captured report_worst_slack $flag -digits 3]] -> worst
regexp {(-?[0-9.]+)\s*$} [string trim [captured report_tns $flag -digits 3]] -> total
if {![info exists worst] || ![info exists total]} {
  error "no worst slack or total negative slack in the timer's report"
}
set violations [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
say [format "worst slack %.3f ns, TNS %.3f ns, %d failing endpoints" $worst $total [llength $violations]]

# worst paths, each with the levels it runs between
set ends [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
say "worst $check paths:"
foreach end [lrange $ends 0 9] {
  set from [get_full_name [get_property $end startpoint]]
  set to [get_full_name [get_property $end endpoint]]
  set levels [lsort -unique [list [instance_of $from] [instance_of $to]]]
  set crossing [expr {[llength $levels] > 1 ? "crosses [instance_of $from] to [instance_of $to]" : "inside [lindex $levels 0]"}]
  say [format "  %8.3f  %s -> %s (%s)" [get_property $end slack] $from $to $crossing]
}
captured report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap input_pins} -digits 3

# Rows for the wrapper: group, slack, instance, from, to and the TNS. The
# paths of each miss go to a file of their own, a section a row.
set rows [open $out/${mode}_$corner.rows w]
set misses [open $out/${mode}_$corner.misses w]
set first [lindex $ends 0]
if {$first eq ""} {
  error "no $check path at all"
}
puts $rows [join [list design $worst top [get_full_name [get_property $first startpoint]] \
  [get_full_name [get_property $first endpoint]] $total] "\t"]
if {$worst < 0} {
  puts $misses "== design"
  foreach end [lrange $violations 0 4] {
    puts $misses [captured report_checks -path_delay $side -to [get_property $end endpoint] \
      -fields {slew cap input_pins} -digits 3]
  }
}

# worst slack through each partition port group, over the four instances
set groups {
  dsp_left   {dsp_left_*}
  dsp_right  {dsp_right_*}
  cmd        {cmd_*}
  sts        {sts_*}
  res        {res_valid res_data* res_last}
  res_credit {res_credit}
  rst_n      {rst_n}
  scan       {scan_in* scan_out*}
}
say "partition ports:"
foreach {group patterns} $groups {
  set best ""
  foreach partition $partitions {
    set pins [get_pins -quiet [lmap pattern $patterns {string cat $partition/ $pattern}]]
    if {[llength $pins] == 0} {
      error "no pins $patterns on $partition"
    }
    set end [lindex [find_timing_paths -path_delay $side -through $pins -group_path_count 1 -endpoint_path_count 1] 0]
    if {$end eq ""} continue
    set slack [get_property $end slack]
    if {$best eq "" || $slack < [lindex $best 0]} {
      set best [list $slack $partition [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]] $pins]
    }
  }
  if {$best eq ""} {
    say [format "  %-10s  no path" $group]
    puts $rows [join [list $group none - - -] "\t"]
    continue
  }
  lassign $best slack partition from to pins
  say [format "  %-10s %8.3f  %s: %s -> %s" $group $slack $partition $from $to]
  puts $rows [join [list $group $slack $partition $from $to] "\t"]

  # full path of a miss
  if {$slack < 0} {
    puts $misses "== $group"
    puts $misses [captured report_checks -path_delay $side -through $pins \
      -fields {slew cap input_pins} -digits 3]
  }
}
close $rows
close $misses
close $report
say "done in [seconds]"
