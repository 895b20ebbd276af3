# Partition pin antennas

# The partition's abstract has no antenna values, so the router can't see
# the gates behind its inputs or the drivers behind its outputs. Put a
# diode beside each partition input pin and beside each gate that a
# partition output drives, before global routing.
set block [ord::get_db_block]
set ::partition_diode [[ord::get_db] findMaster $::env(PARTITION_DIODE)]
set ::partition_diodes 0

proc add_diode {net location} {
  lassign $location found x y
  set name "partition_diode_$::partition_diodes"
  set inst [odb::dbInst_create [ord::get_db_block] $::partition_diode $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr ::partition_diodes
}

set partition [[ord::get_db] findMaster $::env(PARTITION_MASTER)]
foreach part [$block getInsts] {
  if {[$part getMaster] ne $partition} continue
  foreach pin [$part getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$pin isInputSignal]} {
      add_diode $net [$pin getAvgXY]
    } elseif {[$pin isOutputSignal]} {
      foreach load [$net getITerms] {
        if {$load ne $pin && [$load isInputSignal]} {
          add_diode $net [$load getAvgXY]
        }
      }
    }
  }
}
puts "Partition antennas: $::partition_diodes diodes beside partition pins and the gates they drive"

# supply and legalize the diodes
global_connect
detailed_placement {*}[env_var_or_empty INCREMENTAL_PLACEMENT_ARGS]
