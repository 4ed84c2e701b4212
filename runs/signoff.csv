name,figure,value
tiadc_lane,bench_cycles,6195
tiadc_lane,bench_latency_cycles_hi,6
tiadc_lane,bench_latency_cycles_lo,6
tiadc_lane,bench_samples_per_cycle,8
tiadc_lane,cell_area_um2,5521.13
tiadc_lane,core_area_um2,9341.99
tiadc_lane,die_area_um2,9410.81
tiadc_lane,excepted_endpoints,942
tiadc_lane,exceptions,30
tiadc_lane,hold_slack_ns,0.008256
tiadc_lane,max_delays_ns,0.88889
tiadc_lane,period_ns,0.88889
tiadc_lane,power_mw,25.7626
tiadc_lane,setup_slack_ns,0.067899
tiadc_lane,synth_cells,29712
tiadc_lane,timed_endpoints,45758
tiadc_lane,wire_length_um,191495
tiadc_lane_10g,bench_cycles,6195
tiadc_lane_10g,bench_latency_cycles_hi,6
tiadc_lane_10g,bench_latency_cycles_lo,6
tiadc_lane_10g,bench_samples_per_cycle,8
tiadc_lane_10g,cell_area_um2,5521.13
tiadc_lane_10g,core_area_um2,9341.99
tiadc_lane_10g,die_area_um2,9410.81
tiadc_lane_10g,excepted_endpoints,942
tiadc_lane_10g,exceptions,30
tiadc_lane_10g,hold_slack_ns,0.008256
tiadc_lane_10g,max_delays_ns,0.8
tiadc_lane_10g,period_ns,0.8
tiadc_lane_10g,setup_slack_ns,0.026124
tiadc_lane_10g,synth_cells,29712
tiadc_lane_10g,timed_endpoints,45758
tiadc_lane_10g,wire_length_um,191495
tiadc_top,bench_cycles,12804
tiadc_top,bench_latency_ps,17712
tiadc_top,bench_latency_ps_lane0_hi,17712
tiadc_top,bench_latency_ps_lane0_lo,26707
tiadc_top,bench_latency_ps_lane1_hi,17708
tiadc_top,bench_latency_ps_lane1_lo,26701
tiadc_top,bench_latency_ps_lane2_hi,17704
tiadc_top,bench_latency_ps_lane2_lo,26695
tiadc_top,bench_latency_ps_lane3_hi,17700
tiadc_top,bench_latency_ps_lane3_lo,26689
tiadc_top,bench_latency_ps_lane4_hi,17696
tiadc_top,bench_latency_ps_lane4_lo,26683
tiadc_top,bench_latency_ps_lane5_hi,17692
tiadc_top,bench_latency_ps_lane5_lo,26677
tiadc_top,bench_latency_ps_lane6_hi,17688
tiadc_top,bench_latency_ps_lane6_lo,26671
tiadc_top,bench_latency_ps_lane7_hi,17716
tiadc_top,bench_latency_ps_lane7_lo,26713
tiadc_top,bench_samples_per_cycle,64
tiadc_top,bench_steady_end_ns,1218
tiadc_top,bench_steady_start_ns,309
tiadc_top,bench_trigger_delay_cycles,30
tiadc_top,bench_write_distance_cycles,121
tiadc_top,cell_area_um2,8126.82
tiadc_top,core_area_um2,125618
tiadc_top,die_area_um2,155915
tiadc_top,excepted_endpoints,7720
tiadc_top,exceptions,48
tiadc_top,hold_slack_ns,-0.242873
tiadc_top,max_delays_ns,11.4778
tiadc_top,period_ns,0.88889
tiadc_top,power_mw,304.305
tiadc_top,setup_slack_ns,-0.093108
tiadc_top,synth_cells,27514
tiadc_top,timed_endpoints,102060
tiadc_top,wire_length_um,705420
tiadc_top_10g,bench_cycles,12804
tiadc_top_10g,bench_latency_ps,17712
tiadc_top_10g,bench_latency_ps_lane0_hi,17712
tiadc_top_10g,bench_latency_ps_lane0_lo,26707
tiadc_top_10g,bench_latency_ps_lane1_hi,17708
tiadc_top_10g,bench_latency_ps_lane1_lo,26701
tiadc_top_10g,bench_latency_ps_lane2_hi,17704
tiadc_top_10g,bench_latency_ps_lane2_lo,26695
tiadc_top_10g,bench_latency_ps_lane3_hi,17700
tiadc_top_10g,bench_latency_ps_lane3_lo,26689
tiadc_top_10g,bench_latency_ps_lane4_hi,17696
tiadc_top_10g,bench_latency_ps_lane4_lo,26683
tiadc_top_10g,bench_latency_ps_lane5_hi,17692
tiadc_top_10g,bench_latency_ps_lane5_lo,26677
tiadc_top_10g,bench_latency_ps_lane6_hi,17688
tiadc_top_10g,bench_latency_ps_lane6_lo,26671
tiadc_top_10g,bench_latency_ps_lane7_hi,17716
tiadc_top_10g,bench_latency_ps_lane7_lo,26713
tiadc_top_10g,bench_samples_per_cycle,64
tiadc_top_10g,bench_steady_end_ns,1218
tiadc_top_10g,bench_steady_start_ns,309
tiadc_top_10g,bench_trigger_delay_cycles,30
tiadc_top_10g,bench_write_distance_cycles,121
tiadc_top_10g,cell_area_um2,8126.82
tiadc_top_10g,core_area_um2,125618
tiadc_top_10g,die_area_um2,155915
tiadc_top_10g,excepted_endpoints,7720
tiadc_top_10g,exceptions,48
tiadc_top_10g,hold_slack_ns,-0.242873
tiadc_top_10g,max_delays_ns,11.3
tiadc_top_10g,period_ns,0.8
tiadc_top_10g,setup_slack_ns,-0.139328
tiadc_top_10g,synth_cells,27514
tiadc_top_10g,timed_endpoints,102060
tiadc_top_10g,wire_length_um,705420
tiadc_top_eco,bench_cycles,12804
tiadc_top_eco,bench_latency_ps,17712
tiadc_top_eco,bench_latency_ps_lane0_hi,17712
tiadc_top_eco,bench_latency_ps_lane0_lo,26707
tiadc_top_eco,bench_latency_ps_lane1_hi,17708
tiadc_top_eco,bench_latency_ps_lane1_lo,26701
tiadc_top_eco,bench_latency_ps_lane2_hi,17704
tiadc_top_eco,bench_latency_ps_lane2_lo,26695
tiadc_top_eco,bench_latency_ps_lane3_hi,17700
tiadc_top_eco,bench_latency_ps_lane3_lo,26689
tiadc_top_eco,bench_latency_ps_lane4_hi,17696
tiadc_top_eco,bench_latency_ps_lane4_lo,26683
tiadc_top_eco,bench_latency_ps_lane5_hi,17692
tiadc_top_eco,bench_latency_ps_lane5_lo,26677
tiadc_top_eco,bench_latency_ps_lane6_hi,17688
tiadc_top_eco,bench_latency_ps_lane6_lo,26671
tiadc_top_eco,bench_latency_ps_lane7_hi,17716
tiadc_top_eco,bench_latency_ps_lane7_lo,26713
tiadc_top_eco,bench_samples_per_cycle,64
tiadc_top_eco,bench_steady_end_ns,1218
tiadc_top_eco,bench_steady_start_ns,309
tiadc_top_eco,bench_trigger_delay_cycles,30
tiadc_top_eco,bench_write_distance_cycles,121
tiadc_top_eco,cell_area_um2,8116.51
tiadc_top_eco,core_area_um2,125618
tiadc_top_eco,die_area_um2,155915
tiadc_top_eco,excepted_endpoints,7640
tiadc_top_eco,exceptions,44
tiadc_top_eco,hold_slack_ns,-0.243803
tiadc_top_eco,max_delays_ns,10.8889
tiadc_top_eco,period_ns,0.88889
tiadc_top_eco,power_mw,303.863
tiadc_top_eco,setup_slack_ns,-0.069943
tiadc_top_eco,synth_cells,27479
tiadc_top_eco,timed_endpoints,102052
tiadc_top_eco,wire_length_um,700311
