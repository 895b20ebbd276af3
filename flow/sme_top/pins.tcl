# Top pins

# Inputs, with the scan ports and the input streams' ready outputs, go on
# the west edge and the depth stream on the east edge, both within the
# spine's height between the partition rows.
set block [ord::get_db_block]
set partition [[ord::get_db] findMaster $::env(PARTITION_MASTER)]
set bottom [expr {[[$block getCoreArea] yMin] + [$partition getHeight]}]
set top [expr {[[$block getCoreArea] yMax] - [$partition getHeight]}]
set span "[ord::dbu_to_microns $bottom]-[ord::dbu_to_microns $top]"

set west {}
set east {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[string match m_depth_* [$bterm getName]]} {
    lappend east [$bterm getName]
  } else {
    lappend west [$bterm getName]
  }
}
set_io_pin_constraint -region left:$span -pin_names $west
set_io_pin_constraint -region right:$span -pin_names $east

# Leave the west edge free beside the left staging pair, whose strip of rows
# at the edge holds no cells, so that the west pins face the bands above and
# below it.
source $::env(FLOW_DIR)/column.tcl
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set boxes [lmap inst [find_memories [lindex $::env(COLUMN_PAIRS) 0]] {$inst getBBox}]
set low [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - $halo}]
set high [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + $halo}]
set pair "[ord::dbu_to_microns $low]-[ord::dbu_to_microns $high]"
set ::env(PLACE_PINS_ARGS) "-exclude left:$pair"
puts "Pins: [llength $west] on the west edge and [llength $east] on the east edge, from $span um, none at $pair um on the west edge"
