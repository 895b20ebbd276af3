# Input pin diodes

# Put a diode beside each signal input pin of a hardened block, on the pin's
# net. Its abstract then gives the pin a diffusion area, so that the level
# above counts the diode against the wire it adds on any layer, not only
# against what a higher metal joins to its own diodes.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster $::env(PIN_DIODE)]
set count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  lassign [$bterm getFirstPinLocation] found x y
  if {!$found} continue
  set inst [odb::dbInst_create $block $diode "pin_diode_$count"]
  $inst setLocation $x [expr {$y - [$diode getHeight]}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr count
}
puts "Pin diodes: $count diodes beside the input pins"

# supply and legalize the diodes
global_connect
detailed_placement {*}[env_var_or_empty INCREMENTAL_PLACEMENT_ARGS]
