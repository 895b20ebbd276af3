# Routed design checks

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_DIR)/stage_summary.tcl

set level $::env(DESIGN_NAME)
if {[info exists ::env(ROUTE_CHECK_NAME)]} {
  set level $::env(ROUTE_CHECK_NAME)
}
set results {}

# Record one check as {key ok detail}. The flow's own slack takes a key of
# the project's (flow-slack-LEVEL-ITEM), not LEVEL:slack:ITEM, because the
# sign-off holds rows of its own form to its own slack check.
proc verdict {check item ok detail} {
  if {$check eq "slack"} {
    set key "flow-slack-$::level-[string map {/ -} $item]"
  } else {
    set key "$::level:$check:$item"
  }
  lappend ::results [list $key $ok $detail]
}

# read the routed design and its extracted wires at each corner
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# A flow variant that an ECO routes names its own database and router report
set database 5_2_route.odb
set drc $::env(REPORTS_DIR)/5_route_drc.rpt
if {[info exists ::env(ROUTE_CHECK_DB)]} {
  set database $::env(ROUTE_CHECK_DB)
  set drc $::env(REPORTS_DIR)/$::env(ROUTE_CHECK_DRC)
}
read_db $::env(RESULTS_DIR)/$database
source $::env(FLOW_DIR)/final_extraction.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/5_route_check.spef
write_spef $spef
read_corner_extractions $spef

# Read the level's own constraints as sign-off does, after the tree, and
# keep every warning about a name that matches nothing.
set ::clock_tree_built 1
with_output_to_variable text {
  source $::env(LEVEL_SDC)
}
set unmatched [lsearch -all -inline -regexp [split $text "\n"] {not found|does nothing}]
verdict sdc unmatched/func [expr {[llength $unmatched] == 0}] \
  "[llength $unmatched] warnings[expr {[llength $unmatched] ? ": [lindex $unmatched 0]" : ""}]"

# unconstrained endpoints
with_output_to_variable text {
  check_setup -verbose -unconstrained_endpoints
}
set lines [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*$}]
verdict constrained unconstrained_endpoints [expr {[llength $lines] == 0}] \
  "[llength $lines] lines[expr {[llength $lines] ? ": [lindex $lines 0]" : ""}]"

# slack at each corner
foreach corner $::env(CORNERS) {
  foreach side {max min} name {setup hold} {
    set slack [tcl::mathfunc::min {*}[dict values [group_slacks $side $corner]]]
    verdict slack $name/func/$corner [expr {$slack >= 0}] [format "%.3f ns" $slack]
  }
  with_output_to_variable text {
    report_check_types -scenes $corner -min_pulse_width -format slack_only
  }
  set widths [regexp -all -inline {\s(-?[0-9]+\.[0-9]+)\s+\((?:MET|VIOLATED)\)} $text]
  set worst [tcl::mathfunc::min 1e9 {*}[lmap {all value} $widths {set value}]]
  verdict slack pulse_width/func/$corner [expr {[llength $widths] > 0 && $worst >= 0}] \
    [expr {[llength $widths] ? [format "%.3f ns" $worst] : "no pulse width check found"}]
}

# macros inside the core, on the manufacturing grid, clear of each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set faults {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "status [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend faults "off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set with [$other getBBox]
    if {[$box xMin] < [$with xMax] && [$with xMin] < [$box xMax] && [$box yMin] < [$with yMax] && [$with yMin] < [$box yMax]} {
      lappend faults "overlaps [$other getName]"
    }
  }
  verdict macros [$inst getName] [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? [join $faults ", "] : "legal at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$inst getOrient]"}]
}

# every supply pin on a supply net, and each supply net in one piece
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict grid unconnected [expr {[llength $open] == 0}] \
  "[llength $open] supply pins off their nets[expr {[llength $open] ? ": [lindex $open 0]" : ""}]"
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set failed [catch {check_power_grid -net [$net getName]} message]
  verdict grid [$net getName] [expr {!$failed}] [expr {$failed ? $message : "connected"}]
}

# every net routed, and no violation marker of the router
set routed [design_is_routed]
verdict routing unrouted $routed [expr {$routed ? "every net routed" : "nets left unrouted"}]
if {[file exists $drc]} {
  set markers [regexp -all -line {^\s*violation type:} [exec cat $drc]]
  verdict routing router_violations [expr {$markers == 0}] "$markers markers in [file tail $drc]"
} else {
  verdict routing router_violations 0 "no report [file tail $drc]"
}

# global route overflow of the routed database's stage, over the router's
# reserve-adjusted capacity; the project's own key, as the sign-off has no
# such check
# An ECO routes no whole design globally, so its overflow is counted by
# routing its layout again from placement, outside this check.
set summary $::env(REPORTS_DIR)/5_1_grt_summary.txt
if {[info exists ::env(ROUTE_CHECK_DB)]} {
  puts "SKIP global-route-overflow-$level: the ECO's route has no global route of the whole design"
} elseif {[file exists $summary] && [regexp -line {^global_route_overflow_edges (\d+)$} [exec cat $summary] -> edges]} {
  lappend ::results [list "global-route-overflow-$level" [expr {$edges == 0}] "$edges gcell edges over capacity"]
} else {
  lappend ::results [list "global-route-overflow-$level" 0 "no overflow count in [file tail $summary]"]
}

# Let the misses on the pending list pass, and print each. A row is
# LEVEL:CHECK or LEVEL:CHECK:ITEM, or one of the project's own names, and a reason.
set pending {}
set listing $::env(PENDING_LIST)
if {[file exists $listing]} {
  foreach line [split [exec cat $listing] "\n"] {
    if {[regexp {^(\S+)\s*(.*)$} $line -> key reason] && ![string match #* $key]} {
      lappend pending $key $reason
    }
  }
} else {
  puts "No pending list at $listing, so every miss fails"
}

# Find a check's key on the pending list, with * matching anything.
proc listed {key pending} {
  foreach {row reason} $pending {
    if {[llength [split $row :]] == 1} {
      if {$row eq $key} {
        return [list 1 $reason]
      }
      continue
    }
    if {[llength [split $row :]] == 2} {
      append row ":*"
    }
    set expression "^[string map {* .*} [regsub -all {[][\\.+?(){}^$|]} $row {\\&}]]\$"
    if {[regexp $expression $key]} {
      return [list 1 $reason]
    }
  }
  return [list 0 ""]
}

# A row whose reason opens with a figure (a slack in ns or a count of gcell
# edges) lets through only a miss that is no worse than that figure.
proc within {detail reason} {
  if {![regexp {^(-?[0-9]+(?:\.[0-9]+)?) (ns|gcell edges)\M} $reason -> listed unit]} {
    return [list 1 ""]
  }
  if {![regexp "^(-?\[0-9\]+(?:\\.\[0-9\]+)?) $unit\\M" $detail -> measured]} {
    return [list 0 "no figure in $unit to compare with the row's $listed $unit"]
  }
  if {$unit eq "ns" ? $measured < $listed : $measured > $listed} {
    return [list 0 "worse than the row's $listed $unit"]
  }
  return [list 1 ""]
}

set failed 0
set known 0
foreach result $::results {
  lassign $result key ok detail
  if {$ok} {
    puts "PASS $key: $detail"
    continue
  }
  set why ""
  lassign [listed $key $pending] found reason
  if {$found} {
    lassign [within $detail $reason] found why
  }
  if {$found} {
    puts "KNOWN $key: $detail (pending: $reason)"
    incr known
  } elseif {$why ne ""} {
    puts "FAIL $key: $detail, $why (pending: $reason)"
    incr failed
  } else {
    puts "FAIL $key: $detail"
    incr failed
  }
}
puts "Route checks of $level: [llength $::results] checks, $failed failed, $known known misses let through"
if {$failed > 0} {
  error "$failed route checks of $level failed"
}
