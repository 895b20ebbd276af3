# Memory pairs

# Stack face-to-face pairs downwards from the height top, in database units.
# Each pair is {upper lower}, the lower edges of the upper memory (R0, pins
# down) and the lower memory (MX, pins up). The channel between them lies on
# whole rows counted from base.
proc stack_pairs {base top count macro_height row channel_rows gap_rows} {
  set pairs {}
  set ceiling $top
  for {set i 0} {$i < $count} {incr i} {
    set channel_top [expr {$base + (($ceiling - $macro_height - $base) / $row) * $row}]
    set channel_bottom [expr {$channel_top - $channel_rows * $row}]
    set lower [expr {$channel_bottom - $macro_height}]
    lappend pairs [list $channel_top $lower]
    set ceiling [expr {$lower - $gap_rows * $row}]
  }
  return $pairs
}

# Height in whole rows that a stack of pairs takes, in database units.
proc stack_height {count macro_height row channel_rows gap_rows} {
  set top [expr {1000 * $row}]
  set pairs [stack_pairs 0 $top $count $macro_height $row $channel_rows $gap_rows]
  set bottom [lindex $pairs end 1]
  set rows [expr {($top - $bottom + $row - 1) / $row}]
  return [expr {$rows * $row}]
}

# Memories whose instance names match the pattern, sorted by name.
proc find_memories {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} continue
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Place one pair at x with its keep-out, fixed.
proc place_pair {pair x upper_y lower_y} {
  set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
  lassign $pair upper lower
  foreach {inst y orient} [list $upper $upper_y R0 $lower $lower_y MX] {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo
    puts "Memory [$inst getName] at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $orient"
  }
}
