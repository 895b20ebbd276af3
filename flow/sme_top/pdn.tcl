# Top power grid

# supply nets of the cells, memories and partitions
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Metal1 rails and TopMetal1 straps in the spine, and TopMetal2 straps across
# the die, which are the top's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch $::env(STRAP_PITCH) -offset 10.0
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch $::env(STRAP_PITCH) -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Join each partition's TopMetal1 supply pins to the TopMetal2 straps.
define_pdn_grid -name partition -macro -cells $::env(PARTITION_MASTER) -voltage_domains CORE -grid_over_pg_pins
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# cross each staging memory's Metal4 supply pins with a few Metal5 straps
define_pdn_grid -name memory -macro -cells $::env(SRAM_MASTER) -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid memory -layer Metal5 -width 2.0 -pitch $::env(MEMORY_STRAP_PITCH) -offset 10.0
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}
