name,figure,value
sme_part,bench_cycles,92352
sme_part,bench_cycles_per_pixel,8.2632
sme_part,bench_pass_overhead_pct,3.29
sme_part,cell_area_um2,425373
sme_part,core_area_um2,1.30841e+06
sme_part,die_area_um2,1.32169e+06
sme_part,excepted_endpoints,0
sme_part,exceptions,4
sme_part,hold_slack_ns,0.06659
sme_part,period_ns,6.451
sme_part,power_mw,60.1005
sme_part,setup_slack_ns,0.485519
sme_part,synth_cells,18315
sme_part,timed_endpoints,15392
sme_part,wire_length_um,1.07763e+06
sme_top,bench_cycles,92352
sme_top,bench_cycles_per_pixel,8.2632
sme_top,bench_pass_overhead_pct,3.29
sme_top,cell_area_um2,759807
sme_top,core_area_um2,6.96229e+06
sme_top,die_area_um2,6.99006e+06
sme_top,die_aspect_ratio,1.37722
sme_top,excepted_endpoints,6
sme_top,exceptions,7
sme_top,hold_slack_ns,0.079032
sme_top,max_delays_ns,6
sme_top,period_ns,6.451
sme_top,power_mw,270.759
sme_top,setup_slack_ns,0.14616
sme_top,synth_cells,32837
sme_top,timed_endpoints,28268
sme_top,wire_length_um,2.65737e+06
