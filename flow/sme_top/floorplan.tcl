# Top outline

source $::env(FLOW_DIR)/column.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram [$db findMaster $::env(SRAM_MASTER)]
set partition [$db findMaster $::env(PARTITION_MASTER)]
set scan_area [[$db findMaster sg13g2_sdfrbp_1] getArea]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set row [$site getHeight]
set site_width [$site getWidth]

# add up the spine's cells and memories as for the partition
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$master eq $partition} {
    continue
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getArea]}]
  } elseif {$::env(REMOVE_ABC_BUFFERS) && [string match sg13g2_buf_* $name]} {
    continue
  } elseif {[string match sg13g2_dfrbp* $name]} {
    set cell_area [expr {$cell_area + $scan_area}]
  } else {
    set cell_area [expr {$cell_area + [$master getArea]}]
  }
}
set cell_area [expr {$cell_area * (1.0 + $::env(PLACEMENT_GROWTH))}]

# Two rows of partitions with the spine between them. The spine is as wide
# as the rows, and its height of SPINE_ROWS is fixed since the outline of
# release 1.0, so the spine's cells must fit it by density. It is never
# lower than a staging pair with a row of margin above and below.
set channel [ord::microns_to_dbu $::env(PARTITION_CHANNEL)]
set width [expr {2 * [$partition getWidth] + $channel}]
set pair [stack_height 1 [$sram getHeight] $row [tcl::mathfunc::max {*}$::env(CHANNEL_ROWS)] 0]
set spine [expr {$::env(SPINE_ROWS) * $row}]
if {$spine < $pair + 2 * $row} {
  error "SPINE_ROWS $::env(SPINE_ROWS) leave no row above and below a staging pair"
}
set utilization [expr {($cell_area + $macro_area) / (double($width) * $spine)}]
if {$utilization > $::env(SPINE_UTILIZATION)} {
  error [format "the spine's cells at placement and memories fill %.3f of it, above %.2f" $utilization \
    $::env(SPINE_UTILIZATION)]
}
set height [expr {2 * [$partition getHeight] + $spine}]

# Keep the core two sites and one row inside the die, as in the partition.
set um2 [expr {double($dbu) * $dbu}]
set margin_x [expr {2.0 * $site_width / $dbu}]
set margin_y [expr {double($row) / $dbu}]
set width_um [expr {double($width) / $dbu}]
set height_um [expr {double($height) / $dbu}]
set die "0 0 [expr {$width_um + 2 * $margin_x}] [expr {$height_um + 2 * $margin_y}]"
set core "$margin_x $margin_y [expr {$width_um + $margin_x}] [expr {$height_um + $margin_y}]"
set die_width [expr {$width_um + 2 * $margin_x}]
set die_height [expr {$height_um + 2 * $margin_y}]
puts [format "Top: partition %.2f x %.2f um, spine %.2f um high, cells at placement %.0f um2, memories %.0f um2, utilization %.3f, at most %.2f" \
  [expr {double([$partition getWidth]) / $dbu}] [expr {double([$partition getHeight]) / $dbu}] \
  [expr {double($spine) / $dbu}] [expr {$cell_area / $um2}] [expr {$macro_area / $um2}] $utilization \
  $::env(SPINE_UTILIZATION)]
puts [format "Top: die %s um, %.3f mm2, aspect ratio %.3f" $die \
  [expr {$die_width * $die_height / 1e6}] [expr {max($die_width, $die_height) / min($die_width, $die_height)}]]
set ::env(DIE_AREA) $die
set ::env(CORE_AREA) $core
set ::env(SPINE_HEIGHT) [expr {double($spine) / $dbu}]
