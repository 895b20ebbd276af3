# Partition power grid

# supply nets of the cells and memories
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Metal1 rails and TopMetal1 straps, which are the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch $::env(STRAP_PITCH) -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Find the memory's supply bars on Metal4, as spans across its long side.
# Turned by R90 or MXR90 they run east-west, at the height of the span
# above the memory's south edge in both orientations.
set sram [[ord::get_db] findMaster $::env(SRAM_MASTER)]
set bars {VDD {} VSS {}}
foreach mterm [$sram getMTerms] {
  set supplies {VDD! VDD VDDARRAY! VDD VSS! VSS}
  if {![dict exists $supplies [$mterm getName]]} continue
  set net [dict get $supplies [$mterm getName]]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "Metal4"} {
        dict lappend bars $net [list [$box xMin] [$box xMax]]
      }
    }
  }
}

# Lay a Metal5 strap over every MEMORY_STRAP_BARS-th bar of each net, the
# ground straps half a step after the power ones. A strap on every bar
# would take most of Metal5's tracks over the memories, which the buses
# from the channels need.
define_pdn_grid -name memory -macro -cells $::env(SRAM_MASTER) -voltage_domains CORE -halo $::env(MEMORY_GRID_HALO)
set step $::env(MEMORY_STRAP_BARS)
set width $::env(MEMORY_STRAP_WIDTH)
set straps 0
foreach net {VDD VSS} first [list 0 [expr {$step / 2}]] {
  set lines [lsort -unique -integer -index 0 [dict get $bars $net]]
  for {set k $first} {$k < [llength $lines]} {incr k $step} {
    lassign [lindex $lines $k] low high
    set centre [expr {[ord::dbu_to_microns [expr {($low + $high) / 2}]]}]
    set offset [expr {round(($centre - $width / 2 + $::env(MEMORY_GRID_HALO)) * 1000) / 1000.0}]
    add_pdn_stripe -grid memory -layer Metal5 -width $width -offset $offset -pitch 1000 \
      -number_of_straps 1 -nets $net
    incr straps
  }
}
puts "Memory grid: $straps Metal5 straps a memory over [llength [dict get $bars VDD]] power and [llength [dict get $bars VSS]] ground bar shapes"
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}
