# ECO clock leaves

# A leaf may take new sinks when no clock gate lies between it and the
# clock port and when it clocks no macro.
proc eco_leaf_usable {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 0
    }
  }
  set hops 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 1
    }
    set master [[$driver getInst] getMaster]
    if {[string match *lgcp* [$master getName]]} {
      return 0
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "" || [incr hops] > 40} {
      return 0
    }
    set net $input
  }
}

# A parent may take a new leaf buffer when it is usable itself and each of
# its loads is a buffer whose net clocks no macro.
proc eco_parent_usable {net} {
  if {![eco_leaf_usable $net]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return 0
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![eco_leaf_usable [$output getNet]]} {
        return 0
      }
    }
  }
  return 1
}

proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

proc eco_distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Join each new flop to a clock leaf of its group: the nearest usable leaf
# with fewer than max_fanout sinks, within reach um. Flops that find none
# get new leaf buffers (ECO_LEAF_CELL), one for up to max_fanout of
# them, each on the parent net of the group's nearest leaf with room and
# placed beside that leaf's buffer, so that they sit at the same depth as
# their neighbours' leaves and the parent's wire barely grows. Each flop
# takes the scan enable of the nearest start flop on the same leaf or on
# that nearest group leaf.
proc eco_join_clocks {flops_file groups_file max_fanout reach} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set reach [expr {$reach * $units}]
  set groups {}
  set source [open $groups_file]
  foreach line [split [read $source] "\n"] {
    set line [string trim [lindex [split $line "#"] 0]]
    if {$line ne ""} {
      lappend groups [list [string trimleft [lindex $line 0] "\\"] [lindex $line 2]]
    }
  }
  close $source

  set source [open $flops_file]
  set lines [split [string trim [read $source]] "\n"]
  close $source

  # the usable leaves of each group, with a start flop on each
  set group_leaves [dict create]
  set flop_glob [dict create]
  foreach line $lines {
    set name [lindex [split $line "\t"] 0]
    set leaf_glob ""
    foreach group $groups {
      if {[string match [lindex $group 0] $name]} {
        set leaf_glob [lindex $group 1]
        break
      }
    }
    if {$leaf_glob eq ""} {
      error "ECO: no group for $name"
    }
    dict set flop_glob $name $leaf_glob
    if {[dict exists $group_leaves $leaf_glob]} continue
    set leaves [dict create]
    foreach inst [$block getInsts] {
      if {![string match $leaf_glob [$inst getName]] || [$inst getPlacementStatus] ne "FIRM"} continue
      set clock [$inst findITerm CLK]
      if {$clock eq "NULL"} continue
      set net [$clock getNet]
      if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
      if {[eco_leaf_usable $net]} {
        dict set leaves [$net getName] $inst
      }
    }
    if {[dict size $leaves] == 0} {
      error "ECO: no usable clock leaf for $leaf_glob"
    }
    dict set group_leaves $leaf_glob $leaves
  }

  # existing leaves with room first
  set waiting [dict create]
  set joined 0
  foreach line $lines {
    set name [lindex [split $line "\t"] 0]
    set flop [$block findInst $name]
    if {$flop eq "NULL"} {
      error "ECO: new flop $name is not in the design"
    }
    set leaf_glob [dict get $flop_glob $name]
    set at [eco_center $flop]
    set best ""
    set best_distance 0
    dict for {leaf inst} [dict get $group_leaves $leaf_glob] {
      set net [$block findNet $leaf]
      if {[eco_sinks $net] >= $max_fanout} continue
      set distance [eco_distance $at [eco_center [[$net getFirstOutput] getInst]]]
      if {$distance > $reach} continue
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      dict lappend waiting $leaf_glob $name
      continue
    }
    eco_join_leaf $flop [$block findNet $best] [dict get $group_leaves $leaf_glob $best]
    incr joined
  }
  record sinks_on_start_leaves $joined

  # new leaf buffers for the rest, in runs of flops taken by position
  set buffers 0
  dict for {leaf_glob names} $waiting {
    set names [lsort -command [list eco_by_position $block] $names]
    for {set first 0} {$first < [llength $names]} {incr first $max_fanout} {
      set run [lrange $names $first [expr {$first + $max_fanout - 1}]]
      set x 0
      set y 0
      foreach name $run {
        lassign [eco_center [$block findInst $name]] fx fy
        incr x $fx
        incr y $fy
      }
      set at [list [expr {$x / [llength $run]}] [expr {$y / [llength $run]}]]

      # the nearest group leaf whose parent has room
      set best ""
      set best_distance 0
      dict for {leaf inst} [dict get $group_leaves $leaf_glob] {
        set driver [[$block findNet $leaf] getFirstOutput]
        set parent ""
        foreach iterm [[$driver getInst] getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set parent [$iterm getNet]
          }
        }
        if {$parent eq "" || [eco_sinks $parent] >= $max_fanout || ![eco_parent_usable $parent]} continue
        set distance [eco_distance $at [eco_center [$driver getInst]]]
        if {$best eq "" || $distance < $best_distance} {
          set best [list $leaf $parent [$driver getInst]]
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        error "ECO: no parent with room for a new leaf of $leaf_glob"
      }
      lassign $best leaf parent sibling
      set name "eco_clkbuf_$buffers"
      # the smaller cell beside a near run, the larger one for a far run
      lassign $::env(ECO_LEAF_CELL) near_cell far_cell
      set cell [expr {$far_cell ne "" && [eco_distance $at [eco_center $sibling]] > $::env(ECO_LEAF_FAR) * $units \
        ? $far_cell : $near_cell}]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
      $buffer setLocation {*}[$sibling getLocation]
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block "eco_clknet_$buffers"]
      $net setSigType CLOCK
      $parent setDoNotTouch 0
      lappend ::eco_clock_changed [$parent getName]
      foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $parent
        } elseif {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      lappend ::eco_touched_cells $name
      set reach_um [expr {[eco_distance $at [eco_center $sibling]] / double($units)}]
      puts [format "ECO: %s (%s) on %s beside %s for %d flops %.0f um away" $name $cell [$parent getName] \
        [$sibling getName] [llength $run] $reach_um]
      foreach name $run {
        eco_join_leaf [$block findInst $name] $net [dict get $group_leaves $leaf_glob $leaf]
      }
      incr buffers
    }
  }
  record clock_buffers_added $buffers
}

proc eco_by_position {block a b} {
  lassign [eco_center [$block findInst $a]] ax ay
  lassign [eco_center [$block findInst $b]] bx by
  if {$ay != $by} {
    return [expr {$ay < $by ? -1 : 1}]
  }
  return [expr {$ax < $bx ? -1 : ($ax > $bx ? 1 : 0)}]
}

# Join one flop's clock to a leaf net and its scan enable to that of a
# start flop of its group.
proc eco_join_leaf {flop net neighbour} {
  $net setDoNotTouch 0
  lappend ::eco_clock_changed [$net getName]
  set clock_pin [$flop findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $net
  set enable [[$neighbour findITerm SCE] getNet]
  set enable_pin [$flop findITerm SCE]
  $enable_pin disconnect
  $enable_pin connect $enable
  puts "ECO: [$flop getName] on [$net getName], scan enable [$enable getName]"
}

# Note the nets of every clock pin of the start: the clock tree's cells,
# the flops, latches and macros.
proc eco_note_clock_pins {} {
  set ::eco_clock_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
      lappend ::eco_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    }
  }
  puts "ECO: [llength $::eco_clock_pins] clock pins noted"
}

# Put back every clock pin of a start cell that the netlist change moved,
# so that the clock tree stays as it was.
proc eco_restore_clock_pins {} {
  set block [ord::get_db_block]
  set restored 0
  foreach pin $::eco_clock_pins {
    lassign $pin name term net_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "ECO: clock tree cell $name went"
    }
    set iterm [$inst findITerm $term]
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getName] eq $net_name} continue
    set old [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
    $iterm disconnect
    $iterm connect [$block findNet $net_name]
    puts "ECO: $name/$term back from $old to $net_name"
    incr restored
  }
  record clock_pins_restored $restored
}

set ::eco_clock_changed {}

# Hold every clock net of the start, so that neither the netlist change nor
# the routes of the changed nets move its pins or wires: the start's tree
# then keeps its arrivals. Nets that gain a sink are freed again when they
# gain it, and those that the netlist change took the wires of stay free;
# all these are routed anew.
proc eco_hold_clock_nets {} {
  set held 0
  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getName] in $::eco_clock_changed} continue
    if {[$net getSigType] eq "CLOCK" || [string match clknet* [$net getName]]} {
      if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
        lappend ::eco_clock_changed [$net getName]
        continue
      }
      $net setDoNotTouch 1
      incr held
    }
  }
  record clock_nets_held $held
  record clock_nets_without_wires [llength $unrouted]
  foreach name $unrouted {
    puts "ECO: clock net $name has no wires and is routed anew"
  }
}

proc eco_release_clock_nets {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
    }
  }
}
