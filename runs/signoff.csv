name,figure,value
tiadc_lane,bench_cycles,6195
tiadc_lane,bench_latency_cycles_hi,6
tiadc_lane,bench_latency_cycles_lo,6
tiadc_lane,bench_samples_per_cycle,8
tiadc_lane,cell_area_um2,5466.57
tiadc_lane,core_area_um2,9341.99
tiadc_lane,die_area_um2,9410.81
tiadc_lane,excepted_endpoints,936
tiadc_lane,exceptions,30
tiadc_lane,hold_slack_ns,0.009352
tiadc_lane,max_delays_ns,0.88889
tiadc_lane,period_ns,0.88889
tiadc_lane,power_mw,25.6949
tiadc_lane,setup_slack_ns,0.035932
tiadc_lane,synth_cells,29017
tiadc_lane,timed_endpoints,45614
tiadc_lane,wire_length_um,188550
