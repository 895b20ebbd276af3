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

# Centre each staging pair in the spine, in line with the memory column of
# the partitions below it and set in by STAGING_INSET.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set inset [ord::microns_to_dbu [expr {$::env(STAGING_INSET) + $::env(MACRO_HALO)}]]
set inset [expr {(($inset + $site_width - 1) / $site_width) * $site_width}]
set pair [stack_height 1 [$sram getHeight] $row $::env(CHANNEL_ROWS) 0]
set top [expr {$spine_bottom + (($spine_top - $spine_bottom + $pair) / 2 / $row) * $row}]
set edges [stack_pairs $spine_bottom $top 1 [$sram getHeight] $row $::env(CHANNEL_ROWS) 0]
foreach pattern $::env(COLUMN_PAIRS) x [list [$core xMin] $east] {
  set pair [find_memories $pattern]
  if {[llength $pair] != 2} {
    error "memory pair $pattern: found [llength $pair] memories, not 2"
  }
  place_pair $pair [expr {$x + $inset}] {*}[lindex $edges 0]
}

# Keep cells out of the channels between the west and east partitions,
# which only the partitions' own straps and no logic should use.
foreach y [list [$core yMin] $spine_top] {
  set west_edge [expr {[$core xMin] + $width}]
  odb::dbBlockage_create $block $west_edge $y $east [expr {$y + $height}]
}
