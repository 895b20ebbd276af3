# Floorplan and scan check

set failures 0

proc verdict {item ok detail} {
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr ::failures
  }
}

proc um {value} {
  return [format %.2f [ord::dbu_to_microns $value]]
}

# Pins named pin, and ports, that a net reaches directly or through buffers,
# delay cells and pairs of inverters, which placement adds and moves loads behind. A pin
# reached through an odd number of inverters counts as not reached.
proc reached {net pin} {
  set found {}
  set ports {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net inverted
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {!$inverted} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq $pin} {
        if {!$inverted} {
          lappend found $iterm
        }
      } elseif {[$iterm isInputSignal] && ([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master])} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output $inverted]
        }
      } elseif {[$iterm isInputSignal] && [string match sg13g2_inv_* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output [expr {!$inverted}]]
        }
      }
    }
  }
  return [list $found $ports]
}

proc net_loads {net pin} {
  return [lindex [reached $net $pin] 0]
}

proc has_bterm {net name} {
  return [expr {$name in [lindex [reached $net ""] 1]}]
}

# Follow a chain from a net along the scan inputs of flops. Returns the flops
# in order and the net after the last one; stops at a fork.
proc follow_flops {net} {
  set flops {}
  while {$net ne "NULL"} {
    set loads [net_loads $net SCD]
    if {[llength $loads] > 1} {
      puts "  chain forks on net [$net getName]"
      return [list $flops "NULL"]
    }
    if {[llength $loads] == 0} {
      break
    }
    set flop [[lindex $loads 0] getInst]
    lappend flops $flop
    set net [[$flop findITerm Q] getNet]
  }
  return [list $flops $net]
}

# read the placed design
set def $::env(CHECK_DEF)
puts "Checking $def"
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $def

set block [ord::get_db_block]
set die [$block getDieArea]
set level $::env(DESIGN_NAME)

# die area and aspect ratio (width over height)
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set area [expr {$width * $height}]
puts [format "die %.2f x %.2f um, %.3f mm2, aspect ratio %.3f" $width $height \
  [expr {$area / 1e6}] [expr {$width / $height}]]
verdict die-area [expr {$area <= $::env(CHECK_DIE_AREA)}] \
  [format "%.0f um2, at most %.0f" $area $::env(CHECK_DIE_AREA)]
if {[info exists ::env(CHECK_ASPECT)]} {
  lassign $::env(CHECK_ASPECT) low high
  set ratio [expr {$width / $height}]
  verdict aspect-ratio [expr {$ratio >= $low && $ratio <= $high}] \
    [format "%.3f, from %.2f to %.2f" $ratio $low $high]
}

# memories and partitions
set memories {}
set partitions {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $::env(SRAM_MASTER)} {
    lappend memories $inst
  } elseif {[[$inst getMaster] isBlock]} {
    lappend partitions $inst
  }
}
puts "[llength $memories] memories, [llength $partitions] partitions"

# utilization of a partition, cells and memories over its die
if {$level eq "sme_part"} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set utilization [expr {$used / ([$die dx] * double([$die dy]))}]
  verdict utilization [expr {$utilization >= $::env(CHECK_UTILIZATION)}] \
    [format "%.4f, at least %.2f" $utilization $::env(CHECK_UTILIZATION)]
}

# keep-outs around every memory
set missing {}
foreach inst $memories {
  if {[$inst getHalo] eq "NULL"} {
    lappend missing [$inst getName]
  }
}
verdict keep-outs [expr {[llength $memories] > 0 && [llength $missing] == 0}] \
  "[expr {[llength $memories] - [llength $missing]}] of [llength $memories] memories have a halo"

# Orientations as matrices on column vectors, and their products.
set orientations {
  R0 {1 0 0 1} R90 {0 -1 1 0} R180 {-1 0 0 -1} R270 {0 1 -1 0}
  MX {1 0 0 -1} MY {-1 0 0 1} MXR90 {0 1 1 0} MYR90 {0 -1 -1 0}
}
proc matrix {orient} {
  if {![dict exists $::orientations $orient]} {
    error "unknown orientation $orient"
  }
  return [dict get $::orientations $orient]
}
proc times {a b} {
  lassign $a a11 a12 a21 a22
  lassign $b b11 b12 b21 b22
  return [list [expr {$a11 * $b11 + $a12 * $b21}] [expr {$a11 * $b12 + $a12 * $b22}] \
    [expr {$a21 * $b11 + $a22 * $b21}] [expr {$a21 * $b12 + $a22 * $b22}]]
}
proc apply_to {m vector} {
  lassign $m m11 m12 m21 m22
  lassign $vector x y
  return [list [expr {$m11 * $x + $m12 * $y}] [expr {$m21 * $x + $m22 * $y}]]
}
proc side {vector} {
  lassign $vector x y
  if {abs($x) > abs($y)} {
    return [expr {$x > 0 ? "east" : "west"}]
  }
  return [expr {$y > 0 ? "north" : "south"}]
}

# Check one pair of memories: each one's pin edge (south in R0) must face
# the other memory across a channel, and bit 0 must lie at the same end of
# both pin edges (DIN[0] at the west end in R0). Orientations and offsets
# are given in the die's frame, already composed with the instance's.
proc check_pair {label first second} {
  lassign $first name_a orient_a centre_a
  lassign $second name_b orient_b centre_b
  set toward [list [expr {[lindex $centre_b 0] - [lindex $centre_a 0]}] \
    [expr {[lindex $centre_b 1] - [lindex $centre_a 1]}]]
  set back [list [expr {-[lindex $toward 0]}] [expr {-[lindex $toward 1]}]]
  set pins_a [side [apply_to $orient_a {0 -1}]]
  set pins_b [side [apply_to $orient_b {0 -1}]]
  set bits_a [side [apply_to $orient_a {1 0}]]
  set bits_b [side [apply_to $orient_b {1 0}]]
  set ok [expr {$pins_a eq [side $toward] && $pins_b eq [side $back] && $bits_a eq $bits_b}]
  puts "  $label: $name_a pins $pins_a, $name_b pins $pins_b, bits rising $bits_a and $bits_b: [expr {$ok ? {faced} : {NOT faced}}]"
  return $ok
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Memories form face-to-face pairs, each named by a pattern of COLUMN_PAIRS.
set pairs_ok [expr {[llength $memories] > 0}]
set paired 0
set faced 0
foreach pattern $::env(COLUMN_PAIRS) {
  set pair [lmap inst $memories {expr {[string match $pattern [$inst getName]] ? $inst : [continue]}}]
  if {[llength $pair] != 2} {
    puts "  pair $pattern: [llength $pair] memories, not 2"
    set pairs_ok 0
    continue
  }
  set ends [lmap inst $pair {list [$inst getName] [matrix [$inst getOrient]] [centre [$inst getBBox]]}]
  if {[check_pair "pair $pattern" {*}$ends]} {
    incr faced 2
  } else {
    set pairs_ok 0
  }
  incr paired 2
}
if {$paired != [llength $memories]} {
  puts "  [expr {[llength $memories] - $paired}] memories belong to no pair"
  set pairs_ok 0
}
verdict memory-pairs $pairs_ok "$faced of [llength $memories] memories in face-to-face pairs"

# At the top, the partition's own pairs in each placed instance: compose the
# memories' orientations in the partition's layout with the instance's, and
# take the offsets between them through the instance's orientation.
if {[llength $partitions] > 0} {
  set part_pairs {}
  set stream [open $::env(CHECK_PART_DEF)]
  set text [read $stream]
  close $stream
  foreach {all name master x y orient} [regexp -all -inline -- \
    {-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $text] {
    if {$master ne $::env(SRAM_MASTER)} continue
    set def_orient [dict get {N R0 W R90 S R180 E R270 FS MX FN MY FW MXR90 FE MYR90} $orient]
    set key [regsub {g_bank\\?\[\d+\\?\]} $name {g_bank}]
    dict lappend part_pairs $key [list $name $def_orient $x $y]
  }
  set sram [[ord::get_db] findMaster $::env(SRAM_MASTER)]
  set found [llength [concat {*}[dict values $part_pairs]]]
  set part_ok [expr {$found == $::env(CHECK_PART_MEMORIES)}]
  puts "  partition layout $::env(CHECK_PART_DEF): $found memories in [dict size $part_pairs] groups"
  foreach inst $partitions {
    set outer [matrix [$inst getOrient]]
    dict for {key group} $part_pairs {
      set ends {}
      foreach memory $group {
        lassign $memory name orient x y
        set inner [matrix $orient]
        set size [apply_to $inner [list [$sram getWidth] [$sram getHeight]]]
        set middle [list [expr {$x + abs([lindex $size 0]) / 2.0}] [expr {$y + abs([lindex $size 1]) / 2.0}]]
        lappend ends [list "[$inst getName]/$name" [times $outer $inner] [apply_to $outer $middle]]
      }
      if {[llength $ends] != 2 || ![check_pair "[$inst getName] pair $key" {*}$ends]} {
        set part_ok 0
      }
    }
  }
  verdict partition-memory-pairs $part_ok "the partition's pairs faced in all [llength $partitions] instances"
}

# signal layers
set tech [[ord::get_db] getTech]
set top_layer [$tech findLayer $::env(MAX_ROUTING_LAYER)]
set limit [$tech findLayer Metal5]
verdict signal-layers [expr {$top_layer ne "NULL" && [$top_layer getRoutingLevel] <= [$limit getRoutingLevel]}] \
  "$::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), at most Metal5"

# flops that a chain must hold
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}} {
    dict set flops $inst 0
  } elseif {[string match sg13g2_dfrbp* [[$inst getMaster] getName]]} {
    dict set flops $inst 0
  }
}

if {$level eq "sme_part"} {

  # every signal pin on the spine edge
  set off {}
  set pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr pins
    foreach bpin [$bterm getBPins] {
      if {[[$bpin getBBox] yMax] != [$die yMax]} {
        lappend off [$bterm getName]
      }
    }
  }
  verdict pin-edge [expr {$pins > 0 && [llength $off] == 0}] \
    "[expr {$pins - [llength $off]}] of $pins signal pins on the top edge"

  # chains from scan_in[i] to scan_out[i]
  set chains_ok 1
  for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      puts "  chain $chain: scan_in\[$chain\] is not connected"
      set chains_ok 0
      continue
    }
    lassign [follow_flops [$input getNet]] order end
    set closed [expr {$end ne "NULL" && [has_bterm $end "scan_out\[$chain\]"]}]
    if {!$closed && $end ne "NULL"} {
      set cells [lmap iterm [$end getITerms] {
        list [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]
      }]
      puts "  chain $chain stops on net [$end getName]: $cells"
    }
    puts "  chain $chain: [llength $order] flops, [expr {$closed ? {ends} : {does not end}}] at scan_out\[$chain\]"
    if {!$closed} {
      set chains_ok 0
    }
    foreach flop $order {
      dict incr flops $flop
    }
  }
  verdict scan-chains $chains_ok "$::env(SCAN_CHAINS) chains from scan_in to scan_out"

} else {

  # partitions in the south row R0, in the north row MX
  set placed_ok [expr {[llength $partitions] == 4}]
  foreach inst $partitions {
    set want [expr {[string match *_s? [$inst getName]] ? "R0" : "MX"}]
    puts "  [$inst getName] [$inst getOrient] at [um [[$inst getBBox] xMin]] [um [[$inst getBBox] yMin]]"
    if {[$inst getOrient] ne $want} {
      set placed_ok 0
    }
  }
  verdict partition-orientation $placed_ok "south R0, north MX"

  # channel between the west and east partitions
  set channel_ok 1
  foreach row {s n} {
    set west [$block findInst u_part_${row}w]
    set east [$block findInst u_part_${row}e]
    if {$west eq "NULL" || $east eq "NULL"} {
      set channel_ok 0
      continue
    }
    set channel [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
    puts "  channel between u_part_${row}w and u_part_${row}e: [um $channel] um"
    if {$channel < 0 || [ord::dbu_to_microns $channel] > $::env(CHECK_CHANNEL)} {
      set channel_ok 0
    }
  }
  verdict partition-channel $channel_ok "at most $::env(CHECK_CHANNEL) um"

  # Each chain runs through its head of spine flops into a lockup latch,
  # through one partition's chain, and through its tail of spine flops to
  # its own port. The tail keeps the partition's scan_out off the port.
  set chains_ok 1
  for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set part [$block findInst [lindex $::env(SCAN_PARTITIONS) [expr {$chain / 2}]]]
    set part_chain [expr {$chain % 2}]
    set input [$block findBTerm "scan_in\[$chain\]"]
    if {$input eq "NULL" || [$input getNet] eq "NULL" || $part eq "NULL"} {
      set chains_ok 0
      continue
    }
    lassign [follow_flops [$input getNet]] head net
    set latch ""
    if {$net ne "NULL"} {
      foreach iterm [net_loads $net D] {
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_dllrq_1"} {
          set latch [$iterm getInst]
        }
      }
    }
    set entered 0
    set tail {}
    set closed 0
    if {$latch ne ""} {
      set into [[$latch findITerm Q] getNet]
      if {$into ne "NULL"} {
        foreach iterm [net_loads $into "scan_in\[$part_chain\]"] {
          if {[$iterm getInst] eq $part} {
            set entered 1
          }
        }
      }
      set back [[$part findITerm "scan_out\[$part_chain\]"] getNet]
      if {$back ne "NULL"} {
        lassign [follow_flops $back] tail end
        set closed [expr {$end ne "NULL" && [has_bterm $end "scan_out\[$chain\]"]}]
      }
    }
    puts "  chain $chain: head [llength $head] flops, lockup latch [expr {$latch ne {} ? {yes} : {no}}], into [$part getName] chain $part_chain [expr {$entered ? {yes} : {no}}], tail [llength $tail] flops, to scan_out\[$chain\] [expr {$closed ? {yes} : {no}}]"
    if {$latch eq "" || !$entered || [llength $tail] == 0 || !$closed} {
      set chains_ok 0
    }
    foreach flop [concat $head $tail] {
      dict incr flops $flop
    }
  }
  verdict scan-chains $chains_ok "$::env(SCAN_CHAINS) chains, each through a head, a lockup latch, a partition and a tail"
}

# every flop on exactly one chain
set unchained 0
set repeated 0
dict for {flop count} $flops {
  if {$count == 0} {
    incr unchained
  } elseif {$count > 1} {
    incr repeated
  }
}
verdict scan-coverage [expr {[dict size $flops] > 0 && $unchained == 0 && $repeated == 0}] \
  "[dict size $flops] flops, $unchained on no chain, $repeated on more than one"

if {$failures > 0} {
  puts "check_floorplan: $failures items failed"
  exit 1
}
puts "check_floorplan: all items passed"
