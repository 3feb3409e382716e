name,figure,value
dpp,bench_source_pixels_per_clock,1.8805
dpp,cell_area_um2,9930.51
dpp,core_area_um2,55548.4
dpp,die_area_um2,56599.4
dpp,excepted_endpoints,12
dpp,exceptions,7
dpp,hold_slack_ns,0.003405
dpp,max_delays_ns,17.604
dpp,period_ns,0.868
dpp,power_mw,79.8992
dpp,setup_slack_ns,0.012303
dpp,synth_cells,47662
dpp,timed_endpoints,64713
dpp,wire_length_um,745526
dpp-1.1,bench_source_pixels_per_clock,1.8805
dpp-1.1,cell_area_um2,9948.17
dpp-1.1,core_area_um2,55548.4
dpp-1.1,die_area_um2,56599.4
dpp-1.1,excepted_endpoints,12
dpp-1.1,exceptions,7
dpp-1.1,hold_slack_ns,0.008031
dpp-1.1,max_delays_ns,17.604
dpp-1.1,period_ns,0.868
dpp-1.1,power_mw,79.9452
dpp-1.1,setup_slack_ns,0.009972
dpp-1.1,synth_cells,47692
dpp-1.1,timed_endpoints,64753
dpp-1.1,wire_length_um,747072
dpp-1.2,bench_source_pixels_per_clock,1.8805
dpp-1.2,cell_area_um2,9820.39
dpp-1.2,core_area_um2,55548.4
dpp-1.2,die_area_um2,56599.4
dpp-1.2,excepted_endpoints,12
dpp-1.2,exceptions,7
dpp-1.2,hold_slack_ns,0.007238
dpp-1.2,max_delays_ns,17.604
dpp-1.2,period_ns,0.868
dpp-1.2,power_mw,53.0938
dpp-1.2,setup_slack_ns,0.027793
dpp-1.2,synth_cells,47978
dpp-1.2,timed_endpoints,64829
dpp-1.2,wire_length_um,744942
dpp-2.0,bench_source_pixels_per_clock,1.8803
dpp-2.0,cell_area_um2,10955.6
dpp-2.0,core_area_um2,57353.8
dpp-2.0,die_area_um2,58421.8
dpp-2.0,excepted_endpoints,12
dpp-2.0,exceptions,7
dpp-2.0,hold_slack_ns,0.008061
dpp-2.0,max_delays_ns,17.169
dpp-2.0,period_ns,0.723
dpp-2.0,power_mw,66.3969
dpp-2.0,setup_slack_ns,0.020054
dpp-2.0,synth_cells,53252
dpp-2.0,timed_endpoints,74129
dpp-2.0,wire_length_um,762108
dpp-2.1,bench_source_pixels_per_clock,1.8803
dpp-2.1,cell_area_um2,11027
dpp-2.1,core_area_um2,57353.8
dpp-2.1,die_area_um2,58421.8
dpp-2.1,excepted_endpoints,12
dpp-2.1,exceptions,7
dpp-2.1,hold_slack_ns,0.007786
dpp-2.1,max_delays_ns,17.169
dpp-2.1,period_ns,0.723
dpp-2.1,power_mw,66.313
dpp-2.1,setup_slack_ns,0.019621
dpp-2.1,synth_cells,53252
dpp-2.1,timed_endpoints,74263
dpp-2.1,wire_length_um,762597
dpp-2.2,bench_source_pixels_per_clock,1.8803
dpp-2.2,cell_area_um2,11027
dpp-2.2,core_area_um2,57353.8
dpp-2.2,die_area_um2,58421.8
dpp-2.2,excepted_endpoints,12
dpp-2.2,exceptions,7
dpp-2.2,hold_slack_ns,0.007713
dpp-2.2,max_delays_ns,17.169
dpp-2.2,period_ns,0.723
dpp-2.2,power_mw,66.3156
dpp-2.2,setup_slack_ns,0.019654
dpp-2.2,synth_cells,53397
dpp-2.2,timed_endpoints,74269
dpp-2.2,wire_length_um,762809
dpp1088,bench_source_pixels_per_clock,1.851
dpp1088,cell_area_um2,11389.7
dpp1088,core_area_um2,75815.9
dpp1088,die_area_um2,77043
dpp1088,excepted_endpoints,4
dpp1088,exceptions,6
dpp1088,hold_slack_ns,0.008092
dpp1088,max_delays_ns,5.868
dpp1088,period_ns,0.868
dpp1088,power_mw,74.3444
dpp1088,setup_slack_ns,0.03719
dpp1088,synth_cells,53533
dpp1088,timed_endpoints,78794
dpp1088,wire_length_um,1.05155e+06
