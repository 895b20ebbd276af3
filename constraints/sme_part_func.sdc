# sme_part functional mode

source /opt/signoff/sdc.tcl

# clock
create_clock -name clk -period 6.451 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan is held off in this mode. The implementation flow reads this file
# with FLOW_SCAN_FREE at 1, which leaves scan_en and test_mode free so that
# shift paths are timed and get hold repair. Both change only in shift,
# whose clock is 50 ns, so paths from them get seven periods of this clock
# there. So do paths from rst_n, which then also run through the reset
# synchronizer's test-mode bypass to every register, a shift path as well.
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
# partition's registers.
set outside [at_mean_arrival clk]

# row copy from the spine's row-copy bus register
set_input_delay {*}$outside -max 2.2 [get_ports {dsp_*}]
set_input_delay {*}$outside -min 0.0 [get_ports {dsp_*}]

# commands from the dispatcher
set_input_delay {*}$outside -max 3.0 [get_ports {cmd_*}]
set_input_delay {*}$outside -min 0.0 [get_ports {cmd_*}]

# credits from the output unit
set_input_delay {*}$outside -max 3.0 [get_ports res_credit]
set_input_delay {*}$outside -min 0.0 [get_ports res_credit]

# synchronized reset from the spine
set_input_delay {*}$outside -max 3.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# status to the dispatcher and the output unit
set_output_delay {*}$outside -max 3.0 [get_ports {sts_*}]
set_output_delay {*}$outside -min 0.0 [get_ports {sts_*}]

# results to the output unit
set_output_delay {*}$outside -max 3.0 [get_ports {res_valid res_data* res_last}]
set_output_delay {*}$outside -min 0.0 [get_ports {res_valid res_data* res_last}]

# scan, 40 % of the period
set_input_delay {*}$outside -max 2.6 [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$outside -max 2.6 [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out*}]
