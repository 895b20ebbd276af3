# Partition outline

source $::env(FLOW_DIR)/column.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set sram [$db findMaster $::env(SRAM_MASTER)]
set scan_area [[$db findMaster sg13g2_sdfrbp_1] getArea]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set row [$site getHeight]
set site_width [$site getWidth]

# add up cells and memories; ABC's buffers go, and every flop becomes a scan flop
set cell_area 0.0
set macro_area 0.0
set memories 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getArea]}]
    incr memories
  } elseif {$::env(REMOVE_ABC_BUFFERS) && [string match sg13g2_buf_* $name]} {
    continue
  } elseif {[string match sg13g2_dfrbp* $name]} {
    set cell_area [expr {$cell_area + $scan_area}]
  } else {
    set cell_area [expr {$cell_area + [$master getArea]}]
  }
}
set cell_area [expr {$cell_area * (1.0 + $::env(PLACEMENT_GROWTH))}]

# Take the height from the turned memories, which stand upright in the south
# with a keep-out above and below, and a strip of rows along the spine edge
# for the pins and the row copy's capture registers. The width is fixed
# since the outline of release 1.0, so the cells must fit it by density.
set macro_rows [expr {([$sram getWidth] + 2 * [ord::microns_to_dbu $::env(MACRO_HALO)] + $row - 1) / $row}]
set height [expr {($macro_rows + $::env(SPINE_STRIP_ROWS)) * $row}]
set width [ord::microns_to_dbu $::env(PARTITION_CORE_WIDTH)]
if {$width % $site_width != 0} {
  error "PARTITION_CORE_WIDTH $::env(PARTITION_CORE_WIDTH) um is no whole number of sites"
}
set utilization [expr {($cell_area + $macro_area) / (double($width) * $height)}]
if {$utilization > $::env(PARTITION_UTILIZATION)} {
  error [format "cells at placement and memories fill %.3f of the core, above %.2f" $utilization \
    $::env(PARTITION_UTILIZATION)]
}

# Keep the core inside the die, two sites on the sides and one row (the row
# grid starts at the die's edge) at the top and bottom, so that no rail or
# strap reaches the edge and becomes a pin. Only the TopMetal1 straps are
# the partition's supply pins.
set dbu [$block getDbUnitsPerMicron]
set um2 [expr {double($dbu) * $dbu}]
set margin_x [expr {2.0 * $site_width / $dbu}]
set margin_y [expr {double($row) / $dbu}]
set width_um [expr {double($width) / $dbu}]
set height_um [expr {double($height) / $dbu}]
set die "0 0 [expr {$width_um + 2 * $margin_x}] [expr {$height_um + 2 * $margin_y}]"
set core "$margin_x $margin_y [expr {$width_um + $margin_x}] [expr {$height_um + $margin_y}]"
puts [format "Partition: %d memories %.0f um2, cells at placement %.0f um2, utilization %.3f, at most %.2f" \
  $memories [expr {$macro_area / $um2}] [expr {$cell_area / $um2}] $utilization $::env(PARTITION_UTILIZATION)]
puts [format "Partition: die %s um, core %s um, %.3f mm2" $die $core \
  [expr {($width_um + 2 * $margin_x) * ($height_um + 2 * $margin_y) / 1e6}]]
set ::env(DIE_AREA) $die
set ::env(CORE_AREA) $core
