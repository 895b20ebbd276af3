# Flat timing of the top with its partitions

# One corner and one mode a session, so that no clock latency mixes corners.
# Each mode and corner takes three sessions, in this order: the partition
# alone (step part), the top with its partitions as macros (step spine) and
# the flat top (step flat).
set step $::env(FLAT_STEP)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set root [file normalize [file dirname [info script]]/..]

# The functional constraints are the speed grade's own, and both grades
# share the shift constraints.
set grade [expr {$mode eq "func" ? $::env(FLAT_GRADE) : ""}]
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

# Pin of an exact name, brackets and all.
proc pin_named {name} {
  get_pins -quiet [string map {[ \\[ ] \\]} $name]
}

proc readable {args} {
  foreach name $args {
    if {![file readable $::env($name)]} {
      error "$name: no file $::env($name)"
    }
  }
}

# Logic value that case analysis holds a pin's net at, or nothing.
proc constant_of {pin} {
  foreach leaf [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
    if {![get_property $leaf is_hierarchical]} {
      return [string map {X ""} [sta::pin_sim_logic_value $leaf]]
    }
  }
  return ""
}

file mkdir $out
set report [open $out/${mode}_${corner}_$step.rpt w]

# Read the cells from the flow's platform, as the flow and sign-off do. The
# kit's own copy is a later revision, with which the top's clock tree spreads
# about 0.2 ns more between early and late arrival at the fast corner, and
# which showed as hold misses at the top's input ports.
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set libraries [list $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$cell_corner.lib \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$sram_corner.lib]
foreach library $libraries {
  if {![file readable $library]} {
    error "no library $library"
  }
  read_liberty $library
}
set ::clock_tree_built 1

# The partition alone, with its own constraints, gives the register that its
# port delays count from and the list of its ports.
if {$step eq "part"} {
  readable FLAT_PART_NETLIST FLAT_PART_SPEF
  read_verilog $::env(FLAT_PART_NETLIST)
  link_design sme_part
  read_spef $::env(FLAT_PART_SPEF)
  source $root/constraints/sme_part${grade}_$mode.sdc
  set reference [lindex $outside 3]
  set mean [mean_clock_arrival clk]

  # Write the budgets back with every port named, for the budget check.
  write_sdc -no_timestamp $out/${mode}_$corner.budgets
  set listing [open $out/${mode}_$corner.part w]
  puts $listing [join [list reference [get_full_name $reference] $mean] "\t"]
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    puts $listing [join [list port [get_full_name $port] [get_property $port direction]] "\t"]
  }
  close $listing
  say [format "partition alone: ports count from %s, %.3f ns from the edge against a mean of %.3f ns (%s)" \
    [get_full_name $reference] [get_property $reference arrival_${side}_rise] $mean [seconds]]
  close $report
  exit 0
}

# The top with its partitions as macros is what sign-off times, so its
# registers alone set the mean clock arrival of the top's ports. The
# constraints as read here go on to the flat session.
if {$step eq "spine"} {
  readable FLAT_PART_LIB FLAT_TOP_NETLIST FLAT_TOP_SPEF
  read_liberty $::env(FLAT_PART_LIB)
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design sme_top
  foreach partition $partitions {
    if {[llength [get_cells $partition]] != 1 || ![get_property [get_cells $partition] is_macro]} {
      error "$partition is no macro of the partition's timing view"
    }
  }
  read_spef $::env(FLAT_TOP_SPEF)
  source $root/constraints/sme_top${grade}_$mode.sdc
  set reference [lindex $outside 3]
  set mean [mean_clock_arrival clk]
  write_sdc -no_timestamp $out/${mode}_$corner.sdc
  say [format "spine with macro partitions: top ports count from %s, %.3f ns from the edge against a mean of %.3f ns (%s)" \
    [get_full_name $reference] [get_property $reference arrival_${side}_rise] $mean [seconds]]
  close $report
  exit 0
}

if {$step ne "flat"} {
  error "unknown step $step: part, spine or flat"
}

# one partition definition for its four instances, with both extractions
readable FLAT_PART_NETLIST FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_PART_SPEF
source $root/flow/flat_load.tcl
lassign [load_flat_top $::env(FLAT_PART_NETLIST) $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) \
  $::env(FLAT_PART_SPEF)] linked unloaded text
if {$linked ne [lsort $partitions]} {
  error "partition instances $linked in the top's netlist, not $partitions"
}
puts $report $text
say "linked $::env(FLAT_TOP_NETLIST) with $::env(FLAT_PART_NETLIST) at $cell_corner, and read $::env(FLAT_TOP_SPEF) with $::env(FLAT_PART_SPEF) under each partition ([seconds])"
say "every loaded net annotated ($unloaded outputs without a load)"

# Read the mode's constraints as the spine session read them. Every port
# delay must count from the one spine register that session chose, since
# a register inside a partition would move the top's ports with the
# partitions' deeper trees.
set constraints $out/${mode}_$corner.sdc
if {![file readable $constraints]} {
  error "no constraints $constraints from the spine session"
}
set source [open $constraints]
set text [read $source]
close $source
set references {}
set delays 0
foreach line [split $text "\n"] {
  if {![regexp {^set_(input|output)_delay } $line]} continue
  incr delays
  if {![regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> name]} {
    error "a port delay without a reference pin in $constraints: $line"
  }
  if {$name ni $references} {
    lappend references $name
  }
}
if {$delays == 0 || [llength $references] != 1} {
  error "$delays port delays in $constraints, against [llength $references] reference pins ($references)"
}
set reference [pin_named [lindex $references 0]]
if {[llength $reference] != 1 || [instance_of [get_full_name $reference]] ne "top" || ![get_property $reference is_register_clock]} {
  error "the top's reference [lindex $references 0] is no spine register's clock pin in the flat netlist"
}
read_sdc $constraints
set uncertainty {}
foreach {name pattern} {setup {set_clock_uncertainty -setup ([0-9.]+)} hold {set_clock_uncertainty -hold ([0-9.]+)}} {
  if {![regexp $pattern $text -> value]} {
    error "no $name uncertainty in $constraints"
  }
  dict set uncertainty $name $value
}
set period [get_property [get_clocks clk] period]
say [format "read sme_top${grade}_$mode.sdc as the spine session read it: top port delays count from the spine's own mean clock arrival, at %s (%.3f ns from the edge), partition registers excluded (%s)" \
  [get_full_name $reference] [get_property $reference arrival_${side}_rise] [seconds]]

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
    # Sort across path groups, since the reset's recovery checks form one of
    # their own and would otherwise come first whatever their slack.
    set end [lindex [find_timing_paths -path_delay $side -through $pins -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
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

# The partition's own register that its port delays count from, in each
# instance, on the side that the timer takes for this check. Input delays
# count from the late arrival for setup and the early one for hold, and
# output delays the other way round.
set listing [open $out/${mode}_$corner.part]
set ports {}
foreach line [split [string trimright [read $listing] "\n"] "\n"] {
  set fields [split $line "\t"]
  switch -- [lindex $fields 0] {
    reference { set own [lindex $fields 1] }
    port { lappend ports [lindex $fields 1] [lindex $fields 2] }
    default { error "unreadable line in $out/${mode}_$corner.part: $line" }
  }
}
close $listing
if {![info exists own] || [llength $ports] == 0} {
  error "no reference or no ports in $out/${mode}_$corner.part"
}
set opposite [dict get {max min min max} $side]
foreach partition $partitions {
  set pin [pin_named $partition/$own]
  if {[llength $pin] != 1} {
    error "the partition's reference $own matches no pin in $partition"
  }
  dict set launch $partition [get_property $pin arrival_${side}_rise]
  dict set capture $partition [get_property $pin arrival_${opposite}_rise]
}

# Slack and outside delay of every partition pin. The outside delay is the
# arrival at an input pin, or the time an output pin leaves to the
# capturing edge, both against the partition's own reference above and
# without the clock uncertainty, so that it compares directly with the
# partition's port budget.
set margin [dict get $uncertainty $check]
set table [open $out/${mode}_$corner.ports w]
set timed 0
foreach partition $partitions {
  foreach {port direction} $ports {
    set pin [pin_named $partition/$port]
    if {[llength $pin] != 1} {
      error "partition port $port matches no pin of $partition"
    }
    # A partition input's own pin reads no slack where a diode without
    # timing arcs shares its net, so take it from the worst path through it.
    set slack [get_property $pin slack_$side]
    if {$slack in {INF -INF ""}} {
      set end [lindex [find_timing_paths -path_delay $side -through $pin -group_path_count 1 -endpoint_path_count 1] 0]
      if {$end ne ""} {
        set slack [get_property $end slack]
      }
    }
    if {$slack in {INF -INF ""}} {
      set value [constant_of $pin]
      puts $table [join [list $partition $port $direction {*}[expr {$value eq "" ? {none -} : [list constant $value]}]] "\t"]
      continue
    }
    if {$direction eq "input"} {
      set arrivals [list [get_property $pin arrival_${side}_rise] [get_property $pin arrival_${side}_fall]]
      set arrival [expr {$side eq "max" ? [tcl::mathfunc::max {*}$arrivals] : [tcl::mathfunc::min {*}$arrivals]}]
      set outside [expr {$arrival - [dict get $launch $partition]}]
    } else {
      set requireds [list [get_property $pin required_${side}_rise] [get_property $pin required_${side}_fall]]
      if {$side eq "max"} {
        set outside [expr {$period + [dict get $capture $partition] - $margin - [tcl::mathfunc::min {*}$requireds]}]
      } else {
        set outside [expr {[dict get $capture $partition] + $margin - [tcl::mathfunc::max {*}$requireds]}]
      }
    }
    puts $table [join [list $partition $port $direction $slack [format %.6f $outside]] "\t"]
    incr timed
  }
}
close $table
say "[llength [dict keys $ports]] partition ports in each of [llength $partitions] instances, $timed pins timed, against [get_full_name [pin_named u_part_sw/$own]] and its copies"
close $report
say "done in [seconds]"
