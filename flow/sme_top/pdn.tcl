# Top power grid

# supply nets of the cells, memories and partitions
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Metal1 rails, TopMetal1 straps in the spine, and TopMetal2 straps across
# the die, which are the top's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# find the staging memories' keep-outs along the spine
set block [ord::get_db_block]
set core_min [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set core_max [ord::dbu_to_microns [[$block getCoreArea] xMax]]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[ord::dbu_to_microns [$box xMin]] - $::env(MACRO_HALO)}] \
    [expr {[ord::dbu_to_microns [$box xMax]] + $::env(MACRO_HALO)}]]
}
set keepouts [lsort -unique -real -index 0 $keepouts]

# Centres of straps from first to last, evenly spaced and at most step apart.
proc strap_centres {first last step} {
  set count [expr {max(1, int(ceil(($last - $first) / $step - 1e-6)))}]
  set step [expr {($last - $first) / $count}]
  set centres {}
  for {set k 0} {$k <= $count} {incr k} {
    lappend centres [expr {$first + $k * $step}]
  }
  return $centres
}

# The rails beside a memory end at its keep-out, so each stretch of rows
# between two keep-outs, or between a keep-out and the core edge, gets a
# strap of both nets near each end. Beside a keep-out the pair of straps
# stands STRAP_CLEARANCE off it, because their via stacks would close the
# Metal2 and Metal4 columns where the channel's buses turn north and south.
# Over the memories the straps feed the rails of the bands and the channel
# and start half a step inside the keep-out. The nets alternate along the
# spine.
set step [expr {$::env(SPINE_STRAP_PITCH) / 2}]
set width 2.2
set edge [expr {$width / 2 + 1.5}]
set clearance [expr {$width / 2 + $::env(STRAP_CLEARANCE)}]
set gap $::env(STRAP_END_GAP)
set centres {}
set x $core_min
set after_keepout 0
foreach keepout [concat $keepouts [list [list $core_max $core_max]]] {
  lassign $keepout left right
  set first [expr {$x + ($after_keepout ? $clearance : $edge)}]
  set last [expr {$left - ($right > $left ? $clearance : $edge)}]
  lappend centres $first {*}[strap_centres [expr {$first + $gap}] [expr {$last - $gap}] $step] $last
  if {$right > $left} {
    lappend centres {*}[strap_centres [expr {$left + $step}] [expr {$right - $step}] $step]
  }
  set x $right
  set after_keepout 1
}
set net VSS
foreach centre $centres {
  set offset [expr {round(($centre - $core_min) * 100) / 100.0}]
  add_pdn_stripe -grid core -layer TopMetal1 -width $width -pitch $::env(SPINE_STRAP_PITCH) \
    -offset $offset -number_of_straps 1 -nets $net
  set net [expr {$net eq "VSS" ? "VDD" : "VSS"}]
}
puts "Spine: [llength $centres] TopMetal1 straps, at most $step um apart"
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch $::env(STRAP_PITCH) -offset 10.0

# Keep the via stacks from the rails to TopMetal1 narrow, because each one
# closes its columns of Metal2 and Metal4 to the signals around the memory
# ends.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $::env(STACK_CUTS)
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Join each partition's TopMetal1 supply pins to the TopMetal2 straps.
define_pdn_grid -name partition -macro -cells $::env(PARTITION_MASTER) -voltage_domains CORE -grid_over_pg_pins
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# cross each staging memory's Metal4 supply pins with a few Metal5 straps
define_pdn_grid -name memory -macro -cells $::env(SRAM_MASTER) -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid memory -layer Metal5 -width 2.0 -pitch $::env(MEMORY_STRAP_PITCH) -offset 10.0
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}
