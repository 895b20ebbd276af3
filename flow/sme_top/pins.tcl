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
puts "Pins: [llength $west] on the west edge and [llength $east] on the east edge, from $span um"
