name,figure,value
puw,bench_cycles,311211
puw,bench_latency_max_cycles,3913
puw,bench_pixel_interval_x1000,2000
puw,bench_strip_end_ns,667384
puw,bench_strip_start_ns,454079
puw,cell_area_um2,650916
puw,core_area_um2,4.20149e+06
puw,die_area_um2,4.26541e+06
puw,excepted_endpoints,180
puw,exceptions,9
puw,hold_slack_ns,0.052847
puw,max_delays_ns,6.944
puw,period_ns,6.944
puw,power_mw,65.6386
puw,setup_slack_ns,0.305579
puw,synth_cells,29155
puw,timed_endpoints,38645
puw,wire_length_um,2.43352e+06
puw_eco1,bench_cycles,311203
puw_eco1,bench_latency_max_cycles,3913
puw_eco1,bench_pixel_interval_x1000,2000
puw_eco1,bench_strip_end_ns,800993
puw_eco1,bench_strip_start_ns,544989
puw_eco1,cell_area_um2,699404
puw_eco1,core_area_um2,4.32913e+06
puw_eco1,die_area_um2,4.394e+06
puw_eco1,excepted_endpoints,180
puw_eco1,exceptions,9
puw_eco1,hold_slack_ns,0.045665
puw_eco1,max_delays_ns,8.333
puw_eco1,period_ns,8.333
puw_eco1,power_mw,88.1266
puw_eco1,setup_slack_ns,0.851452
puw_eco1,synth_cells,34124
puw_eco1,timed_endpoints,38204
puw_eco1,wire_length_um,2.68794e+06
puw_eco2,bench_cycles,311211
puw_eco2,bench_latency_max_cycles,3913
puw_eco2,bench_pixel_interval_x1000,2000
puw_eco2,bench_strip_end_ns,667384
puw_eco2,bench_strip_start_ns,454079
puw_eco2,cell_area_um2,655174
puw_eco2,core_area_um2,4.20149e+06
puw_eco2,die_area_um2,4.26541e+06
puw_eco2,excepted_endpoints,180
puw_eco2,exceptions,9
puw_eco2,hold_slack_ns,0.033249
puw_eco2,max_delays_ns,6.944
puw_eco2,period_ns,6.944
puw_eco2,power_mw,66.9339
puw_eco2,setup_slack_ns,0.053263
puw_eco2,synth_cells,29690
puw_eco2,timed_endpoints,38651
puw_eco2,wire_length_um,2.49854e+06
puw_vga,bench_cycles,192163
puw_vga,bench_latency_max_cycles,7753
puw_vga,bench_pixel_interval_x1000,2000
puw_vga,bench_strip_end_ns,1.60106e+06
puw_vga,bench_strip_start_ns,1.08903e+06
puw_vga,cell_area_um2,707357
puw_vga,core_area_um2,6.68308e+06
puw_vga,die_area_um2,6.76362e+06
puw_vga,excepted_endpoints,180
puw_vga,exceptions,9
puw_vga,hold_slack_ns,0.038683
puw_vga,max_delays_ns,8.333
puw_vga,period_ns,8.333
puw_vga,power_mw,65.9254
puw_vga,setup_slack_ns,0.628464
puw_vga,synth_cells,30945
puw_vga,timed_endpoints,42396
puw_vga,wire_length_um,2.68514e+06
