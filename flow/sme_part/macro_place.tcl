# Memory group

source $::env(FLOW_DIR)/column.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set row [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]

# Stand the pairs side by side in the west part, in the order of
# COLUMN_PAIRS from the west edge, on the south edge with their keep-outs
# inside the core. The west memory of a pair is R90 and the east one MXR90,
# so that both pin edges face the channel between them with bit 0 at the
# bottom. Keep each memory's west edge on the site grid.
set channel [ord::microns_to_dbu $::env(PAIR_CHANNEL)]
set gap [ord::microns_to_dbu $::env(PAIR_GAP)]
set y [expr {[$core yMin] + (($halo + $row - 1) / $row) * $row}]
set x [expr {[$core xMin] + (($halo + $site_width - 1) / $site_width) * $site_width}]
foreach pattern $::env(COLUMN_PAIRS) {
  set pair [find_memories $pattern]
  if {[llength $pair] != 2} {
    error "memory pair $pattern: found [llength $pair] memories, not 2"
  }
  lassign $pair west east
  foreach inst [list $west $east] orient {R90 MXR90} {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo
    puts "Memory [$inst getName] at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $orient"
    set x [expr {[[$inst getBBox] xMax] + ($orient eq "R90" ? $channel : $gap)}]
    set x [expr {[$core xMin] + (($x - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
  }
}
