# Clock arrival range at the spine's registers, one corner
#
# Reads the flat top with its four partitions from a sign-off run's final
# netlists and extraction, as the hand-off views do (flow/top_flat.tcl), and
# prints the earliest, mean and latest arrival of clk's rising edge at the
# spine's registers, each taken midway between its early and late arrival,
# counted from the clk pin. Given the mode's constraints as the sign-off
# reads them, driving cell included, the mean is the sign-off's insertion
# delay (the slew of the clock port's driver counts into the tree). Run with
# the layout tool's timer command (TIMER_CMD of the tools' make include),
# for example:
#
#   VIEWS_CORNER=typ VIEWS_LIBS="CELLS.lib MEMORY.lib" \
#   VIEWS_TOP_NETLIST=RUN/layout/final.v VIEWS_PART_NETLIST=PART/layout/final.v \
#   VIEWS_TOP_SPEF=RUN/parasitics/typ_1p20V_25C.spef \
#   VIEWS_PART_SPEF=PART/parasitics/typ_1p20V_25C.spef \
#   VIEWS_SDC=constraints/sme_top_func.sdc \
#   VIEWS_MACROS=RM_IHPSG13_1P_256x64_c2_bm_bist TIMER_CMD scripts/spine_clock_range.tcl
source [file join [file dirname [info script]] .. flow top_flat.tcl]
set edge [latency [get_ports clk] ^]
set values {}
foreach pin $::spine {
  lappend values [expr {[latency $pin ^] - $edge}]
}
set values [lsort -real $values]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
puts [format "spine_clock %s: %d registers, earliest %.3f ns, mean %.3f ns, latest %.3f ns" \
  $::env(VIEWS_CORNER) [llength $values] [lindex $values 0] $mean [lindex $values end]]
