name,figure,value
dpp,bench_source_pixels_per_clock,1.8805
dpp,cell_area_um2,10311.6
dpp,core_area_um2,56721.7
dpp,die_area_um2,57783.8
dpp,excepted_endpoints,12
dpp,exceptions,7
dpp,hold_slack_ns,0.005028
dpp,max_delays_ns,17.604
dpp,period_ns,0.868
dpp,power_mw,79.9206
dpp,setup_slack_ns,0.020463
dpp,synth_cells,47818
dpp,timed_endpoints,64681
dpp,wire_length_um,721553
