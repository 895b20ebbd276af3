# sme_top functional mode, 180 MHz grade

source /opt/signoff/sdc.tcl

# clock
create_clock -name clk -period 5.555 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan is held off in this mode. The implementation flow reads this file
# with FLOW_SCAN_FREE at 1, which leaves scan_en and test_mode free so that
# shift paths are timed and get hold repair. Both change only with no clock
# edge for seven periods of this clock after them, and rst_n likewise while
# test_mode is high, when it runs through the reset synchronizer's bypass to
# every register. The testbench module sme_port_rules checks this rule
# (specification, "Test port timing").
# At the top the set_max_delay on rst_n below takes precedence, so the
# multicycle path times nothing from it.
if {[info exists ::env(FLOW_SCAN_FREE)] && $::env(FLOW_SCAN_FREE) eq "1"} {
  set_multicycle_path 7 -setup -from [get_ports {scan_en test_mode rst_n}]
  set_multicycle_path 6 -hold -from [get_ports {scan_en test_mode rst_n}]
} else {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# electrical
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports {s_* scan_out*}]
set_load 0.020 [get_ports {m_depth_*}]
set_max_fanout 8 [current_design]

set outside [at_mean_arrival clk]

# DMA streams, source next to the block
set_input_delay {*}$outside -max 2.6 [get_ports {s_left_tdata* s_left_tvalid s_left_tlast s_left_tuser* s_right_tdata* s_right_tvalid s_right_tlast s_right_tuser*}]
set_input_delay {*}$outside -min 0.0 [get_ports {s_left_tdata* s_left_tvalid s_left_tlast s_left_tuser* s_right_tdata* s_right_tvalid s_right_tlast s_right_tuser*}]
set_output_delay {*}$outside -max 2.6 [get_ports {s_left_tready s_right_tready}]
set_output_delay {*}$outside -min 0.0 [get_ports {s_left_tready s_right_tready}]

# depth stream to the post-filter across the die
set_output_delay {*}$outside -max 3.2 [get_ports {m_depth_tdata* m_depth_tvalid m_depth_tlast m_depth_tuser}]
set_output_delay {*}$outside -min 0.0 [get_ports {m_depth_tdata* m_depth_tvalid m_depth_tlast m_depth_tuser}]
set_input_delay {*}$outside -max 3.2 [get_ports m_depth_tready]
set_input_delay {*}$outside -min 0.0 [get_ports m_depth_tready]

# Reset is asynchronous. In this mode it reaches the gates of
# s_left_tready, s_right_tready and m_depth_tvalid, and through the reset
# delay cells the first two stages of the top's reset synchronizer. Its fall
# must take each of the three ports low at least the port's output delay
# before the synchronized reset reaches the unit behind it, which make
# reset-ports checks. Its rise changes no port, since the gates' other
# inputs stay cleared until the synchronizer releases. Its delay is
# therefore bounded instead of timed against the clock, and it has no hold
# check.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The delay cells hold back the synchronizer's clear on purpose, so the
# paths through them get a bound of their own. After the shortest reset at
# the 180 MHz grade, 3 periods or 16.7 ns, the handshake registers must
# clear before rst_n reopens their gates, and at the slow corner they clear
# about 4 ns after the synchronizer's clear. That leaves it 13 ns in the
# layout that both grades share, and make reset-ports checks the release
# itself. Release 2.3 and the layouts before it have no such cells.
set reset_delay [get_pins -quiet -of_objects [get_cells -quiet g_reset_delay*] -filter "direction == output"]
if {[llength $reset_delay] > 0} {
  set_max_delay 13.0 -ignore_clock_latency -from [get_ports rst_n] -through $reset_delay
}

# scan, 40 % of the period
set_input_delay {*}$outside -max 2.6 [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$outside -max 2.6 [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out*}]
