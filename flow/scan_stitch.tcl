# Scan chain stitching

# Chains are stitched by location after the first global placement. Each
# chain runs down one half of its stretch of flops and back up the other,
# in strips of STITCH_STRIP um, so that both ends lie near the spine edge.
set block [ord::get_db_block]
set db [ord::get_db]
set ::stitch_strip [ord::microns_to_dbu $::env(STITCH_STRIP)]
set chains $::env(SCAN_CHAINS)

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Remove the tie cells and buffers that drove a net which nothing reads any
# more.
proc drop_dangling {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || [llength $drivers] != 1} {
      return
    }
    set driver [lindex $drivers 0]
    if {![string match sg13g2_tie* [[$driver getMaster] getName]] && ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return
    }
    set input "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# Order units by strips of height strip, west to east in one strip and east
# to west in the next, from the top down (down 1) or from the bottom up.
proc strip_order {units down} {
  set keyed {}
  foreach unit $units {
    lassign [center [lindex $unit 0]] x y
    set band [expr {$y / $::stitch_strip}]
    if {$down} {
      set band [expr {-$band}]
    }
    set along [expr {$band % 2 == 0 ? $x : -$x}]
    lappend keyed [list $band $along $unit]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Split the units in count stretches by x, each ordered down and back up.
proc chain_order {units count} {
  set keyed {}
  foreach unit $units {
    lappend keyed [list [lindex [center [lindex $unit 0]] 0] $unit]
  }
  set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  set total [llength $sorted]
  set orders {}
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    set stretch [lrange $sorted $first $last]
    set middle [expr {[llength $stretch] / 2}]
    set down [strip_order [lrange $stretch 0 [expr {$middle - 1}]] 1]
    set up [strip_order [lrange $stretch $middle end] 0]
    lappend orders [concat $down $up]
  }
  return $orders
}

# find the scan flops
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# A reset synchronizer's first stage loads a constant 1 from a tie cell.
# Chain it right ahead of its second stage, whose data input is already on
# the first stage's output, so that no chain ends on a first stage and the
# first stage drives nothing new.
set seconds {}
set units {}
foreach flop $flops {
  set data [[$flop findITerm D] getNet]
  set tied 0
  if {$data ne "NULL"} {
    foreach iterm [$data getITerms] {
      if {[string match sg13g2_tiehi [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
  }
  set second ""
  if {$tied} {
    set output [[$flop findITerm Q] getNet]
    if {$output ne "NULL"} {
      foreach iterm [$output getITerms] {
        set next [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D" && [lsearch -exact $flops $next] >= 0} {
          set second $next
        }
      }
    }
  }
  if {$second ne ""} {
    lappend units [list $flop $second]
    lappend seconds $second
    puts "Scan stitch: synchronizer [$flop getName] ahead of [$second getName]"
  } else {
    lappend units [list $flop]
  }
}
set units [lmap unit $units {
  if {[llength $unit] == 1 && [lsearch -exact $seconds [lindex $unit 0]] >= 0} continue
  set unit
}]

# Spine flops of a top are split in the chains' order: u_part_sw takes
# chains 0 and 1, u_part_nw 2 and 3, u_part_se 4 and 5, u_part_ne 6 and 7.
set partitions [expr {[info exists ::env(SCAN_PARTITIONS)] ? $::env(SCAN_PARTITIONS) : {}}]

# Take each chain's tail from the spine flops nearest its partition's
# scan_out pin, the nearest first, so that the pin drives a flop beside it
# and not the port, whose shift budget leaves the spine's wire no time.
set tails {}
if {[llength $partitions] > 0} {
  set singles {}
  foreach unit $units {
    if {[llength $unit] == 1} {
      lappend singles [lindex $unit 0]
    }
  }
  for {set chain 0} {$chain < $chains} {incr chain} {
    set part [$block findInst [lindex $partitions [expr {$chain / 2}]]]
    set box [[$part findITerm "scan_out\[[expr {$chain % 2}]\]"] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set tail {}
    for {set count 0} {$count < $::env(SCAN_TAIL)} {incr count} {
      set best ""
      foreach flop $singles {
        lassign [center $flop] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best eq "" || $distance < $nearest} {
          set best $flop
          set nearest $distance
        }
      }
      lappend tail $best
      set index [lsearch -exact $singles $best]
      set singles [lreplace $singles $index $index]
      lassign [center $best] x y
    }
    lappend tails $tail
  }
  set taken [concat {*}$tails]
  set units [lmap unit $units {
    if {[lindex $unit 0] in $taken} continue
    set unit
  }]
}
set orders [chain_order $units $chains]

for {set chain 0} {$chain < $chains} {incr chain} {
  set order [concat {*}[lindex $orders $chain]]

  # scan input port to the first flop
  set input [$block findBTerm "scan_in\[$chain\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $input connect $net
  }

  # each flop's output to the next flop's scan input
  foreach flop $order {
    [$flop findITerm SCD] connect $net
    set net [net_of [$flop findITerm Q] "[$flop getName]_scan_q"]
  }

  # At a top, a lockup latch, open while the clock is low, takes the chain
  # into a partition, and the partition's chain comes back through the tail.
  if {[llength $partitions] > 0} {
    set part [$block findInst [lindex $partitions [expr {$chain / 2}]]]
    set part_chain [expr {$chain % 2}]
    set last [lindex $order end]
    set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] "scan_lockup_$chain"]
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "scan_lockup_tie_$chain"]
    lassign [center $last] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    [$latch findITerm D] connect $net
    [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
    set high [odb::dbNet_create $block "scan_lockup_high_$chain"]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    set into [$part findITerm "scan_in\[$part_chain\]"]
    set old [$into getNet]
    $into disconnect
    drop_dangling $old
    set net [odb::dbNet_create $block "scan_lockup_q_$chain"]
    [$latch findITerm Q] connect $net
    $into connect $net
    set back [$part findITerm "scan_out\[$part_chain\]"]
    set net [net_of $back "scan_part_out_$chain"]

    # The RTL names this net after the top's port. Free the name, so that the
    # port buffer put in later keeps the port on a net of its own name.
    if {[$net getName] ne "scan_part_out_$chain"} {
      $net rename "scan_part_out_$chain"
    }
    foreach flop [lindex $tails $chain] {
      [$flop findITerm SCD] connect $net
      set net [net_of [$flop findITerm Q] "[$flop getName]_scan_q"]
    }
  }

  # The RTL drives the scan output low: take the port off its tie cell
  # and put it on the chain's end.
  set output [$block findBTerm "scan_out\[$chain\]"]
  set old [$output getNet]
  if {$old ne $net} {
    $output disconnect
    drop_dangling $old
    $output connect $net
  }
  puts "Scan stitch: chain $chain has [llength $order] flops[expr {[llength $partitions] > 0 ? " ahead of its partition and [llength [lindex $tails $chain]] after it" : ""}]"
}
