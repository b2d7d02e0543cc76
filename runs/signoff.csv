name,figure,value
gre_lane,bench_bin128_cycles,1491
gre_lane,bench_bin128_period,1397
gre_lane,cell_area_um2,1.11752e+06
gre_lane,core_area_um2,2.04401e+06
gre_lane,die_area_um2,2.04401e+06
gre_lane,excepted_endpoints,0
gre_lane,exceptions,5
gre_lane,hold_slack_ns,0.020273
gre_lane,period_ns,7.142
gre_lane,power_mw,34.7354
gre_lane,setup_slack_ns,0.033467
gre_lane,synth_cells,128460
gre_lane,timed_endpoints,33921
gre_lane,wire_length_um,3.63366e+06
gre_lane-eco,bench_bin128_cycles,1491
gre_lane-eco,bench_bin128_period,1397
gre_lane-eco,cell_area_um2,1.11752e+06
gre_lane-eco,core_area_um2,2.04401e+06
gre_lane-eco,die_area_um2,2.04401e+06
gre_lane-eco,excepted_endpoints,0
gre_lane-eco,exceptions,5
gre_lane-eco,hold_slack_ns,0.020273
gre_lane-eco,period_ns,7.142
gre_lane-eco,power_mw,34.7354
gre_lane-eco,setup_slack_ns,0.033467
gre_lane-eco,synth_cells,128460
gre_lane-eco,timed_endpoints,33921
gre_lane-eco,wire_length_um,3.634e+06
gre_top,bench_tile_cycles,2534
gre_top,cell_area_um2,328363
gre_top,core_area_um2,1.02186e+07
gre_top,die_area_um2,1.02192e+07
gre_top,excepted_endpoints,883
gre_top,exceptions,16
gre_top,hold_slack_ns,0.020036
gre_top,max_delays_ns,7
gre_top,period_ns,7.142
gre_top,power_mw,151.144
gre_top,setup_slack_ns,0.042297
gre_top,synth_cells,9742
gre_top,timed_endpoints,16902
gre_top,wire_length_um,1.9145e+06
