name,figure,value
gre_lane,bench_bin128_cycles,1491
gre_lane,bench_bin128_period,1393
gre_lane,cell_area_um2,1.23325e+06
gre_lane,core_area_um2,2.03515e+06
gre_lane,die_area_um2,2.03515e+06
gre_lane,excepted_endpoints,0
gre_lane,exceptions,3
gre_lane,hold_slack_ns,0.017836
gre_lane,period_ns,7.142
gre_lane,power_mw,54.8102
gre_lane,setup_slack_ns,0.017748
gre_lane,synth_cells,126117
gre_lane,timed_endpoints,33410
gre_lane,wire_length_um,3.5461e+06
gre_top,bench_tile_cycles,2531
gre_top,cell_area_um2,402946
gre_top,core_area_um2,1.02186e+07
gre_top,die_area_um2,1.02192e+07
gre_top,excepted_endpoints,930
gre_top,exceptions,15
gre_top,hold_slack_ns,-0.011455
gre_top,max_delays_ns,7
gre_top,period_ns,7.142
gre_top,power_mw,241.266
gre_top,setup_slack_ns,-0.200997
gre_top,synth_cells,9412
gre_top,timed_endpoints,16869
gre_top,wire_length_um,1.94937e+06
