# Synthesis of one level

set top $::env(SYNTH_TOP)
set platform $::env(PLATFORM_DIR)

set_thread_count $::env(NUM_CORES)

# read libraries, cells first since the first sets the units
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

# Read the technology LEF, or the wire load model of the library doubles the
# estimate of a large block.
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(SYNTH_MACRO_LEFS) {
  read_lef $lef
}
flow_source $platform/setRC.tcl

# Bar the platform's cells that layout avoids, and scan flops, latches and
# clock gates, which the flow places itself or the RTL instantiates.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl*}

# Keep every register of the RTL under its own name and polarity, so that
# the scan swap and the equivalence check see the RTL's registers.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# read the RTL, hardened levels as black boxes
set options [list -top $top -ignore_assertions]
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend options -blackbox $box
}
read_rtl {*}$options $::env(SYNTH_FILES)

# the constraints source the sign-off helper for port budgets
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize

# write the netlist and reports
set reports $::env(SYNTH_REPORTS)
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_checks -path_count 5 > $reports/synth_checks.txt
report_memories > $reports/synth_memories.txt
write_netlist $::env(SYNTH_NETLIST)
