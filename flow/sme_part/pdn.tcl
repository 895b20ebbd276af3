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

# Cross each memory's upright Metal4 supply pins with Metal5 straps. They are
# few because buses over the memories need the Metal5 tracks.
define_pdn_grid -name memory -macro -cells $::env(SRAM_MASTER) -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid memory -layer Metal5 -width 2.0 -pitch $::env(MEMORY_STRAP_PITCH) -offset 10.0
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}
