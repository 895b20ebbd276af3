# Global route preparation

source $::env(FLOW_DIR)/channel_routing.tcl
if {[info exists ::env(PARTITION_MASTER)]} {
  source $::env(FLOW_DIR)/partition_antennas.tcl
}
if {[info exists ::env(PIN_DIODE)]} {
  source $::env(FLOW_DIR)/pin_diodes.tcl
}
