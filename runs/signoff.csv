name,figure,value
sme_part,bench_cycles,92352
sme_part,bench_cycles_per_pixel,8.2632
sme_part,bench_pass_overhead_pct,3.29
sme_part,cell_area_um2,429158
sme_part,core_area_um2,1.30841e+06
sme_part,die_area_um2,1.32169e+06
sme_part,excepted_endpoints,0
sme_part,exceptions,4
sme_part,hold_slack_ns,0.024622
sme_part,period_ns,6.451
sme_part,power_mw,60.2633
sme_part,setup_slack_ns,0.144378
sme_part,synth_cells,18761
sme_part,timed_endpoints,15392
sme_part,wire_length_um,1.07797e+06
sme_part_180,bench_cycles,92352
sme_part_180,bench_cycles_per_pixel,8.2632
sme_part_180,bench_pass_overhead_pct,3.29
sme_part_180,cell_area_um2,429158
sme_part_180,core_area_um2,1.30841e+06
sme_part_180,die_area_um2,1.32169e+06
sme_part_180,excepted_endpoints,0
sme_part_180,exceptions,4
sme_part_180,hold_slack_ns,0.024622
sme_part_180,period_ns,5.555
sme_part_180,power_mw,69.9826
sme_part_180,setup_slack_ns,0.261699
sme_part_180,synth_cells,18761
sme_part_180,timed_endpoints,15392
sme_part_180,wire_length_um,1.07797e+06
sme_top,bench_cycles,92352
sme_top,bench_cycles_per_pixel,8.2632
sme_top,bench_pass_overhead_pct,3.29
sme_top,cell_area_um2,766441
sme_top,core_area_um2,6.96229e+06
sme_top,die_area_um2,6.99006e+06
sme_top,die_aspect_ratio,1.37722
sme_top,excepted_endpoints,6
sme_top,exceptions,7
sme_top,hold_slack_ns,0.077041
sme_top,max_delays_ns,6
sme_top,period_ns,6.451
sme_top,power_mw,271.057
sme_top,setup_slack_ns,0.995859
sme_top,synth_cells,32998
sme_top,timed_endpoints,28268
sme_top,wire_length_um,2.78634e+06
sme_top_180,bench_cycles,92352
sme_top_180,bench_cycles_per_pixel,8.2632
sme_top_180,bench_pass_overhead_pct,3.29
sme_top_180,cell_area_um2,766441
sme_top_180,core_area_um2,6.96229e+06
sme_top_180,die_area_um2,6.99006e+06
sme_top_180,die_aspect_ratio,1.37722
sme_top_180,excepted_endpoints,6
sme_top_180,exceptions,7
sme_top_180,frames_per_second,110.807
sme_top_180,hold_slack_ns,0.077041
sme_top_180,max_delays_ns,6
sme_top_180,period_ns,5.555
sme_top_180,power_mw,275.895
sme_top_180,setup_slack_ns,0.09986
sme_top_180,synth_cells,32998
sme_top_180,timed_endpoints,28268
sme_top_180,wire_length_um,2.78634e+06
sme_top_eco,bench_cycles,92352
sme_top_eco,bench_cycles_per_pixel,8.2632
sme_top_eco,bench_pass_overhead_pct,3.29
sme_top_eco,cell_area_um2,778851
sme_top_eco,core_area_um2,6.96229e+06
sme_top_eco,die_area_um2,6.99006e+06
sme_top_eco,die_aspect_ratio,1.37722
sme_top_eco,excepted_endpoints,6
sme_top_eco,exceptions,7
sme_top_eco,hold_slack_ns,0.077041
sme_top_eco,max_delays_ns,6
sme_top_eco,period_ns,6.451
sme_top_eco,power_mw,272.118
sme_top_eco,setup_slack_ns,0.902651
sme_top_eco,synth_cells,33393
sme_top_eco,timed_endpoints,28653
sme_top_eco,wire_length_um,2.93242e+06
sme_top_eco2,bench_cycles,92352
sme_top_eco2,bench_cycles_per_pixel,8.2632
sme_top_eco2,bench_pass_overhead_pct,3.29
sme_top_eco2,cell_area_um2,778851
sme_top_eco2,core_area_um2,6.96229e+06
sme_top_eco2,die_area_um2,6.99006e+06
sme_top_eco2,die_aspect_ratio,1.37722
sme_top_eco2,excepted_endpoints,6
sme_top_eco2,exceptions,7
sme_top_eco2,hold_slack_ns,0.077041
sme_top_eco2,max_delays_ns,6
sme_top_eco2,period_ns,6.451
sme_top_eco2,power_mw,272.118
sme_top_eco2,setup_slack_ns,0.902651
sme_top_eco2,synth_cells,33277
sme_top_eco2,timed_endpoints,28653
sme_top_eco2,wire_length_um,2.93224e+06
sme_top_eco2_180,bench_cycles,92352
sme_top_eco2_180,bench_cycles_per_pixel,8.2632
sme_top_eco2_180,bench_pass_overhead_pct,3.29
sme_top_eco2_180,cell_area_um2,778851
sme_top_eco2_180,core_area_um2,6.96229e+06
sme_top_eco2_180,die_area_um2,6.99006e+06
sme_top_eco2_180,die_aspect_ratio,1.37722
sme_top_eco2_180,excepted_endpoints,6
sme_top_eco2_180,exceptions,7
sme_top_eco2_180,frames_per_second,110.807
sme_top_eco2_180,hold_slack_ns,0.077041
sme_top_eco2_180,max_delays_ns,6
sme_top_eco2_180,period_ns,5.555
sme_top_eco2_180,power_mw,316.004
sme_top_eco2_180,setup_slack_ns,0.006652
sme_top_eco2_180,synth_cells,33277
sme_top_eco2_180,timed_endpoints,28653
sme_top_eco2_180,wire_length_um,2.93224e+06
sme_top_eco3,bench_cycles,92352
sme_top_eco3,bench_cycles_per_pixel,8.2632
sme_top_eco3,bench_pass_overhead_pct,3.29
sme_top_eco3,cell_area_um2,778851
sme_top_eco3,core_area_um2,6.96229e+06
sme_top_eco3,die_area_um2,6.99006e+06
sme_top_eco3,die_aspect_ratio,1.37722
sme_top_eco3,excepted_endpoints,12
sme_top_eco3,exceptions,7
sme_top_eco3,hold_slack_ns,0.077045
sme_top_eco3,max_delays_ns,6
sme_top_eco3,period_ns,6.451
sme_top_eco3,power_mw,272.118
sme_top_eco3,setup_slack_ns,0.902652
sme_top_eco3,synth_cells,33327
sme_top_eco3,timed_endpoints,28653
sme_top_eco3,wire_length_um,2.93308e+06
sme_top_eco3_180,bench_cycles,92352
sme_top_eco3_180,bench_cycles_per_pixel,8.2632
sme_top_eco3_180,bench_pass_overhead_pct,3.29
sme_top_eco3_180,cell_area_um2,778851
sme_top_eco3_180,core_area_um2,6.96229e+06
sme_top_eco3_180,die_area_um2,6.99006e+06
sme_top_eco3_180,die_aspect_ratio,1.37722
sme_top_eco3_180,excepted_endpoints,12
sme_top_eco3_180,exceptions,7
sme_top_eco3_180,frames_per_second,110.807
sme_top_eco3_180,hold_slack_ns,0.077045
sme_top_eco3_180,max_delays_ns,6
sme_top_eco3_180,period_ns,5.555
sme_top_eco3_180,power_mw,316.004
sme_top_eco3_180,setup_slack_ns,0.006652
sme_top_eco3_180,synth_cells,33327
sme_top_eco3_180,timed_endpoints,28653
sme_top_eco3_180,wire_length_um,2.93308e+06
sme_top_eco4,bench_cycles,92352
sme_top_eco4,bench_cycles_per_pixel,8.2632
sme_top_eco4,bench_pass_overhead_pct,3.29
sme_top_eco4,cell_area_um2,779112
sme_top_eco4,core_area_um2,6.96229e+06
sme_top_eco4,die_area_um2,6.99006e+06
sme_top_eco4,die_aspect_ratio,1.37722
sme_top_eco4,excepted_endpoints,14
sme_top_eco4,exceptions,8
sme_top_eco4,hold_slack_ns,0.077045
sme_top_eco4,max_delays_ns,19
sme_top_eco4,period_ns,6.451
sme_top_eco4,power_mw,272.118
sme_top_eco4,setup_slack_ns,0.902574
sme_top_eco4,synth_cells,33628
sme_top_eco4,timed_endpoints,28653
sme_top_eco4,wire_length_um,2.93354e+06
sme_top_eco4_180,bench_cycles,92352
sme_top_eco4_180,bench_cycles_per_pixel,8.2632
sme_top_eco4_180,bench_pass_overhead_pct,3.29
sme_top_eco4_180,cell_area_um2,779112
sme_top_eco4_180,core_area_um2,6.96229e+06
sme_top_eco4_180,die_area_um2,6.99006e+06
sme_top_eco4_180,die_aspect_ratio,1.37722
sme_top_eco4_180,excepted_endpoints,14
sme_top_eco4_180,exceptions,8
sme_top_eco4_180,frames_per_second,110.807
sme_top_eco4_180,hold_slack_ns,0.077045
sme_top_eco4_180,max_delays_ns,19
sme_top_eco4_180,period_ns,5.555
sme_top_eco4_180,power_mw,316.004
sme_top_eco4_180,setup_slack_ns,0.006574
sme_top_eco4_180,synth_cells,33628
sme_top_eco4_180,timed_endpoints,28653
sme_top_eco4_180,wire_length_um,2.93354e+06
sme_top_eco_180,bench_cycles,92352
sme_top_eco_180,bench_cycles_per_pixel,8.2632
sme_top_eco_180,bench_pass_overhead_pct,3.29
sme_top_eco_180,cell_area_um2,778851
sme_top_eco_180,core_area_um2,6.96229e+06
sme_top_eco_180,die_area_um2,6.99006e+06
sme_top_eco_180,die_aspect_ratio,1.37722
sme_top_eco_180,excepted_endpoints,6
sme_top_eco_180,exceptions,7
sme_top_eco_180,frames_per_second,110.807
sme_top_eco_180,hold_slack_ns,0.077041
sme_top_eco_180,max_delays_ns,6
sme_top_eco_180,period_ns,5.555
sme_top_eco_180,power_mw,316.003
sme_top_eco_180,setup_slack_ns,0.006652
sme_top_eco_180,synth_cells,33393
sme_top_eco_180,timed_endpoints,28653
sme_top_eco_180,wire_length_um,2.93242e+06
