# Read capture flops

# Put the flop that captures each read data pin of a memory right beside
# the pin, in the first two rows of the channel, and hold it there through
# both global placements, so that the scan chains are stitched with it in
# place. The read path has under half a nanosecond to spare, and
# the placer otherwise pulls these flops towards their readers.
set block [ord::get_db_block]
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set ::capture_flops {}

proc row_at {y} {
  foreach row [[ord::get_db_block] getRows] {
    if {[[$row getBBox] yMin] == $y} {
      return $row
    }
  }
  return "NULL"
}

foreach memory [$block getInsts] {
  if {[[$memory getMaster] getName] ne $::env(SRAM_MASTER)} continue
  set box [$memory getBBox]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  # the two rows next to a south or north pin edge, past the keep-out; a
  # west or east pin edge takes the row at each pin's height instead
  set orient [$memory getOrient]
  set rows {}
  if {$orient eq "R0"} {
    set first [expr {[$box yMin] - $halo}]
    set first [expr {$first - (($first - [[$block getCoreArea] yMin]) % $row_height) - $row_height}]
    set rows [list $first [expr {$first - $row_height}]]
  } elseif {$orient eq "MX"} {
    set first [expr {[$box yMax] + $halo}]
    set offset [expr {($first - [[$block getCoreArea] yMin]) % $row_height}]
    if {$offset != 0} {
      set first [expr {$first + $row_height - $offset}]
    }
    set rows [list $first [expr {$first + $row_height}]]
  } elseif {$orient ni {R90 MXR90}} {
    error "memory [$memory getName]: no capture placement for orientation $orient"
  }

  foreach iterm [$memory getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set loads [lmap load [$net getITerms] {
      if {$load eq $iterm} continue
      set load
    }]
    if {[llength $loads] != 1 || [[lindex $loads 0] getMTerm] eq "NULL"} continue
    set flop [[lindex $loads 0] getInst]
    if {[[[lindex $loads 0] getMTerm] getName] ne "D" || ![string match sg13g2_sdfrbp* [[$flop getMaster] getName]]} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    set width [[$flop getMaster] getWidth]

    # beside a west or east pin edge, the row at the pin's height just past
    # the keep-out
    if {$orient in {R90 MXR90}} {
      set base [[$block getCoreArea] yMin]
      set row [row_at [expr {$base + (($pin_y - $base) / $row_height) * $row_height}]]
      if {$row eq "NULL"} continue
      set site [[$row getSite] getWidth]
      if {$orient eq "R90"} {
        set x [expr {[$box xMax] + $halo}]
        set x [expr {[[$row getBBox] xMin] + (($x - [[$row getBBox] xMin] + $site - 1) / $site) * $site}]
      } else {
        set x [expr {[$box xMin] - $halo - $width}]
        set x [expr {[[$row getBBox] xMin] + (($x - [[$row getBBox] xMin]) / $site) * $site}]
      }
      $flop setOrient [$row getOrient]
      $flop setLocation $x [[$row getBBox] yMin]
      $flop setPlacementStatus FIRM
      lappend ::capture_flops $flop
      continue
    }

    # centre the flop on the pin, alternating rows by bit
    set row [row_at [lindex $rows [expr {[scan [regsub {.*\[(\d+)\]} [[$iterm getMTerm] getName] {\1}] %d] % 2}]]]
    if {$row eq "NULL"} continue
    set site [[$row getSite] getWidth]
    set x [expr {$pin_x - [[$flop getMaster] getWidth] / 2}]
    set x [expr {[[$row getBBox] xMin] + (($x - [[$row getBBox] xMin]) / $site) * $site}]
    $flop setOrient [$row getOrient]
    $flop setLocation $x [[$row getBBox] yMin]
    $flop setPlacementStatus FIRM
    lappend ::capture_flops $flop
  }
}
puts "Capture flops: [llength $::capture_flops] placed beside their memory pins"

# Put the bank multiplexer that reads the capture flops of both memories of
# a pair between them, mid-channel, so that one bus, not two, leaves the
# channel.
set readers {}
foreach flop $::capture_flops {
  set net [[$flop findITerm Q] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend readers [$iterm getInst] $flop
    }
  }
}
set muxes 0
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set base [[$block getCoreArea] yMin]
dict for {mux flops} $readers {
  if {[llength [lsort -unique $flops]] != 2} continue
  lassign $flops upper lower
  set x [expr {([[$upper getBBox] xMin] + [[$lower getBBox] xMin] + [[$upper getMaster] getWidth]) / 2}]
  set y [expr {([[$upper getBBox] yMin] + [[$lower getBBox] yMin]) / 2}]
  set row [row_at [expr {$base + (($y - $base) / $row_height) * $row_height}]]
  if {$row eq "NULL"} continue
  set site [[$row getSite] getWidth]
  set x [expr {$x - [[$mux getMaster] getWidth] / 2}]
  set x [expr {[[$row getBBox] xMin] + (($x - [[$row getBBox] xMin]) / $site) * $site}]
  $mux setOrient [$row getOrient]
  $mux setLocation $x [[$row getBBox] yMin]
  $mux setPlacementStatus FIRM
  lappend ::capture_flops $mux
  incr muxes
}
puts "Capture flops: $muxes bank multiplexers placed between them"
