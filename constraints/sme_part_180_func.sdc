# sme_part functional mode, 180 MHz grade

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
if {[info exists ::env(FLOW_SCAN_FREE)] && $::env(FLOW_SCAN_FREE) eq "1"} {
  set_multicycle_path 7 -setup -from [get_ports {scan_en test_mode rst_n}]
  set_multicycle_path 6 -hold -from [get_ports {scan_en test_mode rst_n}]
} else {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# electrical
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# Port budgets, one set for all four placements. Each port meets a spine
# register, and the delays count from the mean clock arrival at the
# partition's registers. Each budget is the 155 MHz grade's, tightened on
# the spine's side to the worst outside delay over the four placements in
# the grade's first flat run, plus 0.3 ns for setup and less 0.1 ns for
# hold, rounded outwards, wherever that is tighter. A spine that meets
# these budgets therefore meets the 155 MHz grade's too.
set outside [at_mean_arrival clk]

# row copy from the dispatcher
set_input_delay {*}$outside -max 2.7 [get_ports {dsp_left_data*}]
set_input_delay {*}$outside -min 0.10 [get_ports {dsp_left_data*}]
set_input_delay {*}$outside -max 2.5 [get_ports {dsp_left_addr*}]
set_input_delay {*}$outside -min 0.10 [get_ports {dsp_left_addr*}]
set_input_delay {*}$outside -max 2.0 [get_ports dsp_left_valid]
set_input_delay {*}$outside -min 0.10 [get_ports dsp_left_valid]
set_input_delay {*}$outside -max 3.9 [get_ports {dsp_right_data*}]
set_input_delay {*}$outside -min 0.15 [get_ports {dsp_right_data*}]
set_input_delay {*}$outside -max 3.3 [get_ports {dsp_right_addr*}]
set_input_delay {*}$outside -min 0.10 [get_ports {dsp_right_addr*}]
set_input_delay {*}$outside -max 2.2 [get_ports dsp_right_valid]
set_input_delay {*}$outside -min 0.30 [get_ports dsp_right_valid]

# commands from the dispatcher
set_input_delay {*}$outside -max 2.6 [get_ports {cmd_conf_min*}]
set_input_delay {*}$outside -min 0.35 [get_ports {cmd_conf_min*}]
set_input_delay {*}$outside -max 1.9 [get_ports cmd_valid]
set_input_delay {*}$outside -min 0.10 [get_ports cmd_valid]

# credits from the output unit
set_input_delay {*}$outside -max 2.0 [get_ports res_credit]
set_input_delay {*}$outside -min 0.15 [get_ports res_credit]

# synchronized reset from the spine
set_input_delay {*}$outside -max 3.4 [get_ports rst_n]
set_input_delay {*}$outside -min 0.40 [get_ports rst_n]

# status to the dispatcher and the output unit
set_output_delay {*}$outside -max 1.3 [get_ports sts_idle]
set_output_delay {*}$outside -min 0.30 [get_ports sts_idle]
set_output_delay {*}$outside -max 1.5 [get_ports sts_last_pass]
set_output_delay {*}$outside -min 0.25 [get_ports sts_last_pass]

# results to the output unit
set_output_delay {*}$outside -max 1.0 [get_ports {res_data*}]
set_output_delay {*}$outside -min 0.10 [get_ports {res_data*}]
set_output_delay {*}$outside -max 0.9 [get_ports {res_valid res_last}]
set_output_delay {*}$outside -min 0.15 [get_ports res_last]
set_output_delay {*}$outside -min 0.15 [get_ports res_valid]

# scan_in comes from the top's lockup latches, which open half a period
# after the edge, and scan_out goes to the first flop of the spine's tail.
# scan_en and test_mode are held in this mode.
set_input_delay {*}$outside -max 4.1 [get_ports {scan_in*}]
set_input_delay {*}$outside -min 2.80 [get_ports {scan_in*}]
set_output_delay {*}$outside -max 1.7 [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0.35 [get_ports {scan_out*}]
set_input_delay {*}$outside -max 2.6 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode}]

# The flow repairs hold for both modes with this file alone. The shift mode
# gives every port a hold budget of 0.0, below the ones above, so the flow's
# variant takes that.
if {[info exists ::env(FLOW_SCAN_FREE)] && $::env(FLOW_SCAN_FREE) eq "1"} {
  set_input_delay {*}$outside -min 0.0 [all_inputs -no_clocks]
  set_output_delay {*}$outside -min 0.0 [all_outputs]
}
