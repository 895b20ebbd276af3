# Held registers of the spine

source $::env(FLOW_DIR)/capture_place.tcl
source $::env(FLOW_DIR)/column.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set site [[[lindex $rows 0] getSite] getWidth]
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set corridor [ord::microns_to_dbu $::env(MOUTH_CORRIDOR)]

# Registers whose names match any of the patterns, in name order
proc registers_matching {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  return [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found]
}

# Fill the rows of a box with registers, one column after another from the
# side given, the columns a pitch of that many register widths apart so
# that the logic between them fits. Returns the number held.
proc hold_in_box {insts x0 y0 x1 y1 from pitch} {
  set placed 0
  set column_width 0
  set x [expr {$from eq "east" ? $x1 : $x0}]
  set lines {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y0 && [$box yMax] <= $y1 && [$box xMin] <= $x0 && [$box xMax] >= $x1} {
      lappend lines $row
    }
  }
  set lines [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $lines]
  if {[llength $lines] == 0} {
    error "no whole row inside the box [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0]\
      [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]"
  }
  set site [[[lindex $lines 0] getSite] getWidth]
  set line 0
  foreach inst $insts {
    set width [[$inst getMaster] getWidth]
    set column_width [expr {max($column_width, int($pitch * $width))}]
    if {$line == [llength $lines]} {
      set line 0
      set x [expr {$from eq "east" ? $x - $column_width : $x + $column_width}]
      set column_width [expr {int($pitch * $width)}]
    }
    set left [expr {$from eq "east" ? $x - $width : $x}]
    set left [expr {$x0 + (($left - $x0) / $site) * $site}]
    if {$left < $x0 || $left + $width > $x1} {
      error "box [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1]\
        [ord::dbu_to_microns $y1] is full after $placed registers"
    }
    set row [lindex $lines $line]
    $inst setOrient [$row getOrient]
    $inst setLocation $left [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    incr placed
    incr line
  }
  return $placed
}

# the staging pairs, west first
set pairs {}
foreach pattern $::env(COLUMN_PAIRS) {
  set xs {}
  set ys {}
  foreach memory [find_memories $pattern] {
    set box [$memory getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  lappend pairs [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}
lassign [lindex $pairs 1] right_x0 right_y0 right_x1 right_y1

# Hold the output unit's registers in the south-east corner of the spine,
# east of the right pair's corridor, with the output and spare registers
# nearest the east pins. The enable from m_depth_tready then reaches them
# within the corner, and the oldest row's word passes no staging pair.
# Start the corner east of the south-east partition's row-copy and command
# pins, so that their buses pass no held register.
set partition [[ord::get_db] findMaster $::env(PARTITION_MASTER)]
set spine_bottom [expr {[$core yMin] + [$partition getHeight] + $halo}]
set x0 [expr {$right_x1 + $halo + $corridor}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst getMaster] ne $partition || [$box yMin] > [$core yMin] || [$box xMax] < [$core xMax]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match dsp_* $pin] && ![string match cmd_* $pin]} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x0 [expr {max($x0, $pin_x + [ord::microns_to_dbu $::env(OUTPUT_PIN_CLEARANCE)])}]
  }
}
set y1 [expr {$spine_bottom + [ord::microns_to_dbu $::env(OUTPUT_BOX_HEIGHT)]}]
set first [registers_matching $::env(OUTPUT_FIRST)]
set away [registers_matching $::env(OUTPUT_AWAY)]
set rest {}
foreach inst [registers_matching $::env(OUTPUT_REGISTERS)] {
  if {$inst ni $first && $inst ni $away} {
    lappend rest $inst
  }
}
set held [hold_in_box [concat $first $rest] $x0 $spine_bottom [$core xMax] $y1 east $::env(OUTPUT_PITCH)]
puts "Held registers: $held of the output unit in [ord::dbu_to_microns $x0] [ord::dbu_to_microns $spine_bottom]\
  [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns $y1]"

# Hold the row copy's second bus registers towards the east partitions west
# of the right pair's corridor, about midway between the left pair's channel
# mouth and the east partitions' pins, so that neither stage of the copy
# crosses the whole spine.
set relay [registers_matching $::env(RELAY_REGISTERS)]
lassign $::env(RELAY_BOX) box_width box_height
set x1 [expr {$right_x0 - $halo - $corridor}]
set x0 [expr {$x1 - [ord::microns_to_dbu $box_width]}]
set y0 [expr {($right_y0 + $right_y1 - [ord::microns_to_dbu $box_height]) / 2}]
set y1 [expr {$y0 + [ord::microns_to_dbu $box_height]}]
set held [hold_in_box $relay $x0 $y0 $x1 $y1 east 2]
puts "Held registers: $held of the row copy's relay in [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0]\
  [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]"

# The partition pin that a register meets, through buffers and inverters
# on its data input or output, or NULL.
proc partition_pin {inst} {
  foreach side {D Q} {
    set iterm [$inst findITerm $side]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set nets [list [$iterm getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach other [$net getITerms] {
          set master [[$other getInst] getMaster]
          if {[$other getInst] eq $inst} continue
          if {[$master isBlock] && [$master getName] eq $::env(PARTITION_MASTER)} {
            return $other
          }
          if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_inv_* [$master getName]]} continue
          foreach pin [[$other getInst] getITerms] {
            if {$pin ne $other && [$pin getNet] ne "NULL" && [$pin getNet] ne $net && [[$pin getNet] getSigType] eq "SIGNAL"} {
              lappend next [$pin getNet]
            }
          }
        }
      }
      set nets [lsort -unique $next]
    }
  }
  return "NULL"
}

# Hold the west pair's first result and credit registers beside the pins
# that they meet, so that the pull of the output corner leaves them within
# the partition's output budget of 1.0 ns. The registers of each partition
# fill the spine's rows next to its edge in the order of their pins, side by
# side, over the pins' span and AWAY_MARGIN um on either side.
set groups {}
set free_registers 0
foreach inst $away {
  set pin [partition_pin $inst]
  if {$pin eq "NULL"} {
    incr free_registers
    continue
  }
  lassign [$pin getAvgXY] found pin_x pin_y
  dict lappend groups [[$pin getInst] getName] [list $pin_x $pin_y $inst]
}
set held 0
set margin [ord::microns_to_dbu $::env(AWAY_MARGIN)]
dict for {name members} $groups {
  set members [lsort -integer -index 0 $members]
  set xs [lmap member $members {lindex $member 0}]
  set x0 [expr {[tcl::mathfunc::min {*}$xs] - $margin}]
  set x1 [expr {[tcl::mathfunc::max {*}$xs] + $margin}]
  set south [expr {[lindex $members 0 1] < ([$core yMin] + [$core yMax]) / 2}]
  set lines {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $x0 || [$box xMax] < $x1} continue
    if {$south && [$box yMin] >= $spine_bottom} {
      lappend lines [list [$box yMin] $row]
    } elseif {!$south && [$box yMax] <= [$core yMax] - [$partition getHeight] - $halo} {
      lappend lines [list [expr {-[$box yMin]}] $row]
    }
  }
  set lines [lmap line [lsort -integer -index 0 $lines] {lindex $line 1}]
  set line 0
  set x [expr {[$core xMin] + (($x0 - [$core xMin]) / $site) * $site}]
  foreach member $members {
    set inst [lindex $member 2]
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $x1} {
      incr line
      set x [expr {[$core xMin] + (($x0 - [$core xMin]) / $site) * $site}]
    }
    if {$line >= [llength $lines]} {
      error "no row left for [$inst getName] beside $name"
    }
    set row [lindex $lines $line]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    set x [expr {$x + $width}]
    incr held
  }
}
puts "Held registers: $held of the west pair's results and credits beside their partition pins,\
  $free_registers that meet no partition pin left free"
