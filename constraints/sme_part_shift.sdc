# sme_part scan shift mode

source /opt/signoff/sdc.tcl

# clock
# The high phase is 15 ns, as at the top, whose lockup latches ahead of the
# scan inputs then open 15 ns after the edge, inside the shift budget of 20 ns.
create_clock -name clk -period 50.0 -waveform {0 15} [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Shift holds scan_en and test_mode high, which opens every clock gate and
# bypasses the reset synchronizer.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# electrical
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# every port at 40 % of the shift period
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 20.0 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 20.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
