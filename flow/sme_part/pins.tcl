# Partition pins

# Put every signal pin on the spine edge (north in R0), along its whole
# width, so that the row copy's pins stand above the memory channels and the
# other buses above the logic area.
set block [ord::get_db_block]
set die [$block getDieArea]
set begin [ord::dbu_to_microns [expr {[$die xMin] + 2 * [[[lindex [$block getRows] 0] getSite] getWidth]}]]
set end [ord::dbu_to_microns [expr {[$die xMax] - 2 * [[[lindex [$block getRows] 0] getSite] getWidth]}]]

set names {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend names [$bterm getName]
  }
}
set_io_pin_constraint -region top:$begin-$end -pin_names $names
puts "Pins: [llength $names] on the top edge from $begin to $end um"
