# Scan flop swap

# Replace every flop by the mux-D scan flop, keeping its name and nets, with
# the scan enable on scan_en and the scan input left for the stitching after
# global placement. This runs before the power grid, on the database alone,
# because the flow's own scan insertion fails on this kit.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_master [$db findMaster sg13g2_sdfrbp_1]

set scan_enable [$block findBTerm scan_en]
set enable_net [$scan_enable getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $enable_net
}

set swapped 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_dfrbp* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $enable_net
  incr swapped
}
puts "Scan swap: $swapped flops now sg13g2_sdfrbp_1"
