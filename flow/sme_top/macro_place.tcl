# Partitions and staging memories

source $::env(FLOW_DIR)/column.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set row [[[lindex [$block getRows] 0] getSite] getHeight]
set sram [$db findMaster $::env(SRAM_MASTER)]
set partition [$db findMaster $::env(PARTITION_MASTER)]
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]

# The south row is R0 and the north row MX, so that every partition's pins
# face the spine between the rows. The last two letters of an instance's
# name give its row and column.
set width [$partition getWidth]
set height [$partition getHeight]
set east [expr {[$core xMin] + $width + [ord::microns_to_dbu $::env(PARTITION_CHANNEL)]}]
set spine_bottom [expr {[$core yMin] + $height}]
set spine_top [expr {[$core yMax] - $height}]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $partition} continue
  set place [string range [$inst getName] end-1 end]
  set x [expr {[string index $place 1] eq "w" ? [$core xMin] : $east}]
  if {[string index $place 0] eq "s"} {
    $inst setOrient R0
    $inst setLocation $x [$core yMin]
  } else {
    $inst setOrient MX
    $inst setLocation $x $spine_top
  }
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
  puts "Partition [$inst getName] at [ord::dbu_to_microns $x] [ord::dbu_to_microns [[$inst getBBox] yMin]] [$inst getOrient]"
}

# Centre each staging pair in the spine, in line with the memory group of
# the partitions below it and set in by its entry of STAGING_INSET.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach pattern $::env(COLUMN_PAIRS) x [list [$core xMin] $east] inset $::env(STAGING_INSET) \
  channel $::env(CHANNEL_ROWS) {
  set height [stack_height 1 [$sram getHeight] $row $channel 0]
  set top [expr {$spine_bottom + (($spine_top - $spine_bottom + $height) / 2 / $row) * $row}]
  set edges [stack_pairs $spine_bottom $top 1 [$sram getHeight] $row $channel 0]
  set pair [find_memories $pattern]
  if {[llength $pair] != 2} {
    error "memory pair $pattern: found [llength $pair] memories, not 2"
  }
  set inset [ord::microns_to_dbu [expr {$inset + $::env(MACRO_HALO)}]]
  set inset [expr {(($inset + $site_width - 1) / $site_width) * $site_width}]
  place_pair $pair [expr {$x + $inset}] {*}[lindex $edges 0]
}

# Keep cells out of the channels between the west and east partitions,
# which only the partitions' own straps and no logic should use.
foreach y [list [$core yMin] $spine_top] {
  set west_edge [expr {[$core xMin] + $width}]
  odb::dbBlockage_create $block $west_edge $y $east [expr {$y + $height}]
}

# Keep the global placer out of the channel of each staging pair, where only
# the read capture flops belong, and out of the bands above and below the
# left pair, which hold no logic of their own. The channels carry the pairs'
# buses to both ends; filled with cells, the right one overflowed the global
# route by some 400 tracks at its east end.
proc soft_blockage {x0 y0 x1 y1} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] $x0 $y0 $x1 $y1]
  $blockage setSoft
}
foreach pattern $::env(COLUMN_PAIRS) {
  lassign [lmap inst [find_memories $pattern] {$inst getBBox}] upper lower
  soft_blockage [expr {[$upper xMin] - $halo}] [expr {[$lower yMax] + $halo}] \
    [expr {[$upper xMax] + $halo}] [expr {[$upper yMin] - $halo}]
}
lassign [lmap inst [find_memories [lindex $::env(COLUMN_PAIRS) 0]] {$inst getBBox}] upper lower
set x0 [expr {[$upper xMin] - $halo}]
set x1 [expr {[$upper xMax] + $halo}]
soft_blockage $x0 [expr {$spine_bottom + $halo}] $x1 [expr {[$lower yMin] - $halo}]
soft_blockage $x0 [expr {[$upper yMax] + $halo}] $x1 [expr {$spine_top - $halo}]

# Keep cells out of the strip between the west edge and the left pair, beside
# each memory. It is too narrow for the vertical wiring of the cells that the
# placer otherwise puts there.
foreach box [list $upper $lower] {
  odb::dbBlockage_create $block [$core xMin] [expr {[$box yMin] - $halo}] [$box xMin] [expr {[$box yMax] + $halo}]
}

# Keep the global placer out of a corridor beside each channel mouth, over
# the pair's whole height, where the buses that leave the channel turn north
# and south. Filled with logic, the corridor at the right pair's east end
# overflowed the global route on Metal2 and Metal4.
foreach pattern $::env(COLUMN_PAIRS) {
  lassign [lmap inst [find_memories $pattern] {$inst getBBox}] upper lower
  set corridor [ord::microns_to_dbu $::env(MOUTH_CORRIDOR)]
  set y0 [expr {[$lower yMin] - $halo}]
  set y1 [expr {[$upper yMax] + $halo}]
  set east [expr {[$upper xMax] + $halo}]
  soft_blockage $east $y0 [expr {$east + $corridor}] $y1
  set west [expr {[$upper xMin] - $halo}]
  if {$west - $corridor > [$core xMin] + $corridor} {
    soft_blockage [expr {$west - $corridor}] $y0 $west $y1
  }
}

# Keep the global placer out of the corner beyond the right pair's upper
# memory at its east end as well. The right normalizer has logic in the band
# above the pair and east of it, and its nets turn north there between the
# corridor and the east partitions' pins; with cells in the corner that turn
# overflowed the global route in every run since the turned memories.
lassign [lmap inst [find_memories [lindex $::env(COLUMN_PAIRS) end]] {$inst getBBox}] upper lower
lassign [lmap size $::env(MOUTH_CORNER) {ord::microns_to_dbu $size}] width below above
set east [expr {[$upper xMax] + $halo + [ord::microns_to_dbu $::env(MOUTH_CORRIDOR)]}]
soft_blockage $east [expr {[$upper yMax] - $below}] [expr {$east + $width}] [expr {[$upper yMax] + $above}]
