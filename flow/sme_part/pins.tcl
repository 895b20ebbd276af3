# Partition pins

# Put every signal pin on the spine edge (north in R0), above the logic
# area east of the memory column and its keep-out.
set block [ord::get_db_block]
set die [$block getDieArea]
set column_east [$die xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set column_east [expr {max($column_east, [[$inst getBBox] xMax])}]
  }
}
set begin [expr {[ord::dbu_to_microns $column_east] + $::env(MACRO_HALO)}]
set end [ord::dbu_to_microns [$die xMax]]

set names {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend names [$bterm getName]
  }
}
set_io_pin_constraint -region top:$begin-$end -pin_names $names
puts "Pins: [llength $names] on the top edge from $begin to $end um"
