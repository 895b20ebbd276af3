# New cells on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/eco_repair.tcl
load_design 6_0_start.odb 6_0_start.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set stage $::env(ECO_STAGE)
set units [$block getDbUnitsPerMicron]
eco_summary 6_0_${stage}_summary.txt
set start_cells [llength [$block getInsts]]
record start_cells $start_cells

# read the new cells and the pin moves
proc read_table {path} {
  set table [open $path]
  gets $table
  set rows {}
  while {[gets $table line] >= 0} {
    lappend rows [split $line \t]
  }
  close $table
  return $rows
}
set new_cells [read_table $::env(ECO_CELLS)]
set moves [read_table $::env(ECO_MOVES)]
record new_cells [llength $new_cells]
record pin_moves [llength $moves]

# Route the start globally with the flow's layers and reserves, for the
# routing state that the incremental route goes on from. Its detailed
# wires stay.
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment Metal5 $::env(ROUTE_METAL5_ADJUSTMENT)
global_route -allow_congestion

# Collect the filler of each row and merge it into runs
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set fillers {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  dict lappend fillers $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
}
proc row_runs {row} {
  set merged {}
  foreach filler [lsort -integer -index 0 $row] {
    lassign $filler left right inst
    if {[llength $merged] && [lindex $merged end 1] == $left} {
      lset merged end 1 $right
      lset merged end 2 [concat [lindex $merged end 2] [list $inst]]
    } else {
      lappend merged [list $left $right [list $inst]]
    }
  }
  return $merged
}
set runs {}
dict for {y row} $fillers {
  dict set runs $y [row_runs $row]
}

# The place nearest a point where a cell of some width fits on filler
# alone: {distance x y}
proc free_place {runs width px py site} {
  set best {}
  dict for {y row} $runs {
    set dy [expr {abs($y - $py)}]
    if {[llength $best] && $dy >= [lindex $best 0]} continue
    foreach run $row {
      lassign $run left right
      if {$right - $left < $width} continue
      set x [expr {min(max($px, $left), $right - $width)}]
      set x [expr {$left + (($x - $left) / $site) * $site}]
      set distance [expr {abs($x - $px) + $dy}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $x $y]
      }
    }
  }
  return $best
}

# Place each new cell on the filler nearest the cell before it, the first
# beside the driver of its input, and fill the sites that it leaves over
# with one-site filler
set removed {}
set filled 0
set net_in [lindex $new_cells 0 2]
foreach iterm [[$block findNet $net_in] getITerms] {
  if {[$iterm isOutputSignal]} {
    lassign [[$iterm getInst] getLocation] px py
  }
}
set fill_master [$db findMaster sg13g2_fill_1]
foreach cell $new_cells {
  lassign $cell name master_name net_in net_out
  set master [$db findMaster $master_name]
  set width [$master getWidth]
  set place [free_place $runs $width $px $py $site_width]
  if {![llength $place]} {
    error "ECO: no filler run fits $name"
  }
  lassign $place distance x y

  # take the filler under the cell out
  set kept {}
  set orient ""
  set leftover {}
  foreach filler [dict get $fillers $y] {
    lassign $filler fx fend inst
    if {$fend <= $x || $fx >= $x + $width} {
      lappend kept $filler
      continue
    }
    set orient [$inst getOrient]
    for {set site $fx} {$site < $fend} {incr site $site_width} {
      if {$site < $x || $site >= $x + $width} {
        lappend leftover $site
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach site $leftover {
    set fill [odb::dbInst_create $block $fill_master "${stage}_fill_[incr filled]"]
    $fill setOrient $orient
    $fill setLocation $site $y
    $fill setPlacementStatus PLACED
    lappend kept [list $site [expr {$site + $site_width}] $fill]
  }
  dict set fillers $y $kept
  dict set runs $y [row_runs $kept]
  puts [format "ECO: %s at (%.2f, %.2f) um, %.2f um from the point aimed at" $name \
    [expr {double($x) / $units}] [expr {double($y) / $units}] [expr {double($distance) / $units}]]
  set px [expr {$x + $width}]
  set py $y
}
# Count the start's fillers taken out and the new ones that stay, since a
# later cell can take the place of a new filler
set removed [lsearch -all -inline -not -glob $removed "${stage}_fill_*"]
set filled 0
foreach inst [$block getInsts] {
  if {[string match "${stage}_fill_*" [$inst getName]]} {
    incr filled
  }
}
record fillers_removed [llength $removed]
record fillers_added $filled
set summary_removed [open $::env(REPORTS_DIR)/6_0_${stage}_fillers_removed.txt w]
puts $summary_removed [join [lsort $removed] \n]
close $summary_removed
global_connect

# Join the new cells and move the pins, and take the wires off the nets
# that change
global_route -start_incremental
set changed {}
foreach cell $new_cells {
  lassign $cell name master_name net_in net_out
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  foreach {pin net_name} [list A $net_in X $net_out] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
    }
    [$inst findITerm $pin] connect $net
    lappend changed $net_name
  }
}
foreach move $moves {
  lassign $move instance pin from to
  set iterm [[$block findInst [string map {[ \\[ ] \\]} $instance]] findITerm $pin]
  if {[[$iterm getNet] getName] ne $from} {
    error "ECO: $instance/$pin is on [[$iterm getNet] getName], not on $from"
  }
  $iterm disconnect
  $iterm connect [$block findNet $to]
  puts "ECO: $instance/$pin moved from $from to $to"
  lappend changed $from $to
}
set changed [lsort -unique $changed]
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
record nets_changed [llength $changed]

# Hold every other net's wires while the changed nets are routed
set held 0
foreach net [$block getNets] {
  if {[$net getName] in $changed || [$net getSigType] in {POWER GROUND}} continue
  $net setDoNotTouch 1
  incr held
}
record nets_held $held
global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_${stage}_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter 64 -verbose 1
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
}

# Count what the stage left of the start
set cells [llength [$block getInsts]]
record cells $cells
set expected [expr {$start_cells + [llength $new_cells] + $filled - [llength $removed]}]
if {$cells != $expected} {
  error "ECO: $cells cells after the route, $expected expected"
}
check_placement -verbose
set unrouted 0
foreach name $changed {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    puts "ECO: $name has no wires"
    incr unrouted
  }
}
record changed_nets_unrouted $unrouted
close $::summary

# Take the constraints again, for the exceptions that name the new cells
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
