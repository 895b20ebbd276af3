# Memory column

source $::env(FLOW_DIR)/column.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set row [[[lindex [$block getRows] 0] getSite] getHeight]
set sram [[ord::get_db] findMaster $::env(SRAM_MASTER)]

# Stack the pairs on the west edge, from the spine edge at the top down, in
# the order of COLUMN_PAIRS. Keep the column off the die's edge by its
# keep-out, or the memory straps would become supply pins there.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set inset [ord::microns_to_dbu $::env(MACRO_HALO)]
set x [expr {[$core xMin] + (($inset + $site_width - 1) / $site_width) * $site_width}]
set count [llength $::env(COLUMN_PAIRS)]
set edges [stack_pairs [$core yMin] [$core yMax] $count [$sram getHeight] $row \
  $::env(CHANNEL_ROWS) $::env(PAIR_GAP_ROWS)]
foreach pattern $::env(COLUMN_PAIRS) edge $edges {
  set pair [find_memories $pattern]
  if {[llength $pair] != 2} {
    error "memory pair $pattern: found [llength $pair] memories, not 2"
  }
  place_pair $pair $x {*}$edge
}
