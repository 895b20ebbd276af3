# Memory clock branch

source $::env(FLOW_DIR)/column.tcl
source $::env(FLOW_DIR)/clock_arrival.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set clock $::env(CLOCK_NAME)

# Place a new cell at a point in um; detailed placement legalizes it.
proc add_clock_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# Create a clock net.
proc add_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# put the root buffer inside the core next to the clock port
set port [$block findBTerm $clock]
set port_net [$port getNet]
set core [$block getCoreArea]
set port_box [$port getBBox]
set x [expr {min(max(([$port_box xMin] + [$port_box xMax]) / 2, [$core xMin]), [$core xMax])}]
set y [expr {min(max(([$port_box yMin] + [$port_box yMax]) / 2, [$core yMin]), [$core yMax])}]
set ::memory_clock_x [ord::dbu_to_microns $x]
set ::memory_clock_y [ord::dbu_to_microns $y]
set root [add_clock_cell $::env(MEMORY_CLOCK_ROOT) clkbuf_memory_root $::memory_clock_x $::memory_clock_y]
[$root findITerm A] connect $port_net
set trunk [add_clock_net clknet_memory_root]
[$root findITerm X] connect $trunk

# With MEMORY_CLOCK_TAP set, feed the branch from the register tree instead
# of the port, at the deepest
# net that the read capture flops of every pair share, that is driven at
# MEMORY_CLOCK_TAP ns or earlier at the slow corner, and that is not
# inverted. The memories and their capture flops then share that much of
# the tree, which the timer credits back from the on-chip variation.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return "NULL"
}

proc clock_chain {flop} {
  set chain {}
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set chain [linsert $chain 0 $net]
    set driver [clock_driver $net]
    if {$driver eq "NULL"} break
    set inputs [lmap iterm [[$driver getInst] getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} continue
      set iterm
    }]
    if {[llength $inputs] != 1} break
    set net [[lindex $inputs 0] getNet]
  }
  return $chain
}

set tap $port_net
if {[info exists ::env(MEMORY_CLOCK_TAP)]} {
  set chains {}
  foreach pattern $::env(COLUMN_PAIRS) {
    foreach memory [find_memories $pattern] {
      foreach iterm [$memory getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
          if {[[$load getInst] getMaster] ne [$memory getMaster] && [[[$load getInst] getMaster] isSequential]} {
            lappend chains [clock_chain [$load getInst]]
          }
        }
      }
    }
  }
  set shared {}
  foreach net [lindex $chains 0] {
    set depth [llength $shared]
    set common 1
    foreach chain $chains {
      if {[lindex $chain $depth] ne $net} {
        set common 0
        break
      }
    }
    if {!$common} break
    lappend shared $net
  }
  set inversions 0
  estimate_parasitics -placement
  foreach net [lrange $shared 1 end] {
    set driver [clock_driver $net]
    if {[string match *inv* [[[$driver getInst] getMaster] getName]]} {
      incr inversions
    }
    if {$inversions % 2 != 0} continue
    set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    if {[pin_clock_arrival $pin $clock slow] > $::env(MEMORY_CLOCK_TAP)} break
    set tap $net
  }
  if {$tap ne $port_net} {
    [$root findITerm A] disconnect
    [$root findITerm A] connect $tap
    lassign [[clock_driver $tap] getAvgXY] found tap_x tap_y
    $root setLocation $tap_x $tap_y
    set ::memory_clock_x [ord::dbu_to_microns $tap_x]
    set ::memory_clock_y [ord::dbu_to_microns $tap_y]
  }
  puts [format "Memory clock: branch fed from %s, %d nets shared by %d capture flops" [$tap getName] \
    [expr {[lsearch -exact $shared $tap] + 1}] [llength $chains]]
}

# put a leaf buffer for each pair midway between its two clock pins
set waiting [$block findNet clk_memory]
set leaves 0
foreach pattern $::env(COLUMN_PAIRS) {
  set pins [lmap inst [find_memories $pattern] {$inst findITerm A_CLK}]
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [$pin getAvgXY] found pin_x pin_y
    incr sum_x $pin_x
    incr sum_y $pin_y
  }
  set x [ord::dbu_to_microns [expr {$sum_x / [llength $pins]}]]
  set y [ord::dbu_to_microns [expr {$sum_y / [llength $pins]}]]
  set leaf [add_clock_cell $::env(MEMORY_CLOCK_LEAF) clkbuf_memory_$leaves $x $y]
  [$leaf findITerm A] connect $trunk
  set net [add_clock_net clknet_memory_$leaves]
  [$leaf findITerm X] connect $net
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  incr leaves
}
if {[llength [$waiting getITerms]] == 0} {
  odb::dbNet_destroy $waiting
} else {
  error "memory clock: [llength [$waiting getITerms]] clock pins belong to no pair of COLUMN_PAIRS"
}
puts "Memory clock: root buffer at $::memory_clock_x $::memory_clock_y um, $leaves leaf buffers"

# Delay the branch ahead of the root buffer, one delay cell at a time,
# while the memories run more than a tolerance ahead of the offset. A cell
# that overshoots is tried again in the next smaller size.
set target $::env(MEMORY_CLOCK_OFFSET)
set tolerance $::env(MEMORY_CLOCK_TOLERANCE)
set sizes {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set delays 0
estimate_parasitics -placement
set offset [memory_clock_offset $clock slow]
puts [format "Memory clock: offset %.3f ns at the slow corner, aim %.2f ns" $offset $target]
while {$offset > $target + $tolerance && $delays < 8} {
  set input [$root findITerm A]
  set driver_net [$input getNet]
  set net [add_clock_net clknet_memory_delay_$delays]
  set cell [add_clock_cell [lindex $sizes 0] clkdly_memory_$delays $::memory_clock_x $::memory_clock_y]
  $input disconnect
  [$cell findITerm A] connect $driver_net
  [$cell findITerm X] connect $net
  $input connect $net
  set fitted 0
  foreach size $sizes {
    $cell swapMaster [$db findMaster $size]
    estimate_parasitics -placement
    set trial [memory_clock_offset $clock slow]
    if {$trial >= $target - $tolerance} {
      set fitted 1
      break
    }
  }
  if {!$fitted} {
    puts [format "Memory clock: the smallest delay cell overshoots, offset stays %.3f ns" $offset]
    $input disconnect
    [$cell findITerm A] disconnect
    [$cell findITerm X] disconnect
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    $input connect $driver_net
    break
  }
  set offset $trial
  puts [format "Memory clock: %s added, offset %.3f ns" [[$cell getMaster] getName] $offset]
  incr delays
}

# keep the branch as built through the repairs
foreach inst [$block getInsts] {
  if {[string match clk*_memory_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
foreach net [$block getNets] {
  if {[string match clknet_memory_* [$net getName]]} {
    set_dont_touch [get_nets [$net getName]]
  }
}
