# Gate pin moves on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/eco_repair.tcl
load_design 6_0_start.odb 6_0_start.sdc

set block [ord::get_db_block]
set stage $::env(ECO_STAGE)
eco_summary 6_0_${stage}_summary.txt
set start_cells [llength [$block getInsts]]
record start_cells $start_cells

# Read the pin moves
set table [open $::env(ECO_MOVES)]
gets $table
set moves {}
while {[gets $table line] >= 0} {
  lappend moves [split $line \t]
}
close $table
record pin_moves [llength $moves]

# Route the start globally with the flow's layers and reserves, for the
# routing state that the incremental route goes on from. Its detailed
# wires stay.
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment Metal5 $::env(ROUTE_METAL5_ADJUSTMENT)
global_route -allow_congestion

# Move each gate input as the table gives, and take the wires off both
# nets.
global_route -start_incremental
set changed {}
foreach move $moves {
  lassign $move port instance pin from to
  set iterm [[$block findInst $instance] findITerm $pin]
  if {[[$iterm getNet] getName] ne $from} {
    error "ECO: $instance/$pin is on [[$iterm getNet] getName], not on $from"
  }
  set net [$block findNet $to]
  if {$net eq "NULL"} {
    error "ECO: no net $to"
  }
  $iterm disconnect
  $iterm connect $net
  puts "ECO: $port: $instance/$pin moved from $from to $to"
  lappend changed $from $to
}
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
record nets_changed [llength [lsort -unique $changed]]

# Hold every other net's wires while the changed nets are routed, the
# clock nets among them. ECO_FREE names further nets that the router may
# move, should the held wires leave it no way through.
set held 0
foreach net [$block getNets] {
  set name [$net getName]
  if {$name in $changed || $name in $::env(ECO_FREE)} continue
  if {[$net getSigType] in {POWER GROUND}} continue
  $net setDoNotTouch 1
  incr held
}
record nets_held $held
global_route -end_incremental -allow_congestion

# Route the changed nets in detail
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
if {$cells != $start_cells} {
  error "ECO: $cells cells after the route, $start_cells at the start"
}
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

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
