name,figure,value
ranging_channel,bench_correlate_cycles,2059
ranging_channel,bench_dropped_samples,0
ranging_channel,cell_area_um2,373115
ranging_channel,core_area_um2,4.52972e+06
ranging_channel,die_area_um2,4.62472e+06
ranging_channel,excepted_endpoints,1434
ranging_channel,exceptions,25
ranging_channel,hold_slack_ns,0.135829
ranging_channel,max_delays_ns,102
ranging_channel,period_ns,12
ranging_channel,power_mw,63.211
ranging_channel,setup_slack_ns,0
ranging_channel,synth_cells,29770
ranging_channel,timed_endpoints,28048
ranging_channel,wire_length_um,1.59298e+06
ranging_channel_100mhz,bench_correlate_cycles,2059
ranging_channel_100mhz,bench_dropped_samples,0
ranging_channel_100mhz,cell_area_um2,382058
ranging_channel_100mhz,core_area_um2,4.52972e+06
ranging_channel_100mhz,die_area_um2,4.62472e+06
ranging_channel_100mhz,excepted_endpoints,1438
ranging_channel_100mhz,exceptions,30
ranging_channel_100mhz,hold_slack_ns,0.098434
ranging_channel_100mhz,max_delays_ns,100
ranging_channel_100mhz,period_ns,10
ranging_channel_100mhz,power_mw,76.0658
ranging_channel_100mhz,setup_slack_ns,0
ranging_channel_100mhz,synth_cells,30624
ranging_channel_100mhz,timed_endpoints,41453
ranging_channel_100mhz,wire_length_um,1.58506e+06
ranging_channel_compact,bench_correlate_cycles,2059
ranging_channel_compact,bench_dropped_samples,0
ranging_channel_compact,cell_area_um2,375509
ranging_channel_compact,core_area_um2,3.36338e+06
ranging_channel_compact,die_area_um2,3.44529e+06
ranging_channel_compact,die_aspect,1.3939
ranging_channel_compact,excepted_endpoints,1438
ranging_channel_compact,exceptions,30
ranging_channel_compact,hold_slack_ns,0.09907
ranging_channel_compact,max_delays_ns,102
ranging_channel_compact,period_ns,12
ranging_channel_compact,power_mw,63.5722
ranging_channel_compact,setup_slack_ns,0
ranging_channel_compact,synth_cells,29942
ranging_channel_compact,timed_endpoints,41453
ranging_channel_compact,wire_length_um,1.58674e+06
ranging_channel_compact_b0,bench_correlate_cycles,2059
ranging_channel_compact_b0,bench_dropped_samples,0
ranging_channel_compact_b0,cell_area_um2,394334
ranging_channel_compact_b0,core_area_um2,3.36338e+06
ranging_channel_compact_b0,die_area_um2,3.44529e+06
ranging_channel_compact_b0,die_aspect,1.3939
ranging_channel_compact_b0,excepted_endpoints,1438
ranging_channel_compact_b0,exceptions,30
ranging_channel_compact_b0,hold_slack_ns,0.106028
ranging_channel_compact_b0,max_delays_ns,102
ranging_channel_compact_b0,period_ns,12
ranging_channel_compact_b0,power_mw,66.3507
ranging_channel_compact_b0,setup_slack_ns,0
ranging_channel_compact_b0,synth_cells,29942
ranging_channel_compact_b0,timed_endpoints,42005
ranging_channel_compact_b0,wire_length_um,1.81098e+06
ranging_channel_compact_b1,bench_correlate_cycles,2059
ranging_channel_compact_b1,bench_dropped_samples,0
ranging_channel_compact_b1,cell_area_um2,396533
ranging_channel_compact_b1,core_area_um2,3.36338e+06
ranging_channel_compact_b1,die_area_um2,3.44529e+06
ranging_channel_compact_b1,die_aspect,1.3939
ranging_channel_compact_b1,excepted_endpoints,1530
ranging_channel_compact_b1,exceptions,29
ranging_channel_compact_b1,hold_slack_ns,0.102749
ranging_channel_compact_b1,max_delays_ns,102
ranging_channel_compact_b1,period_ns,12
ranging_channel_compact_b1,power_mw,66.0025
ranging_channel_compact_b1,setup_slack_ns,0
ranging_channel_compact_b1,synth_cells,29524
ranging_channel_compact_b1,timed_endpoints,49044
ranging_channel_compact_b1,wire_length_um,1.81144e+06
ranging_channel_eco1,bench_correlate_cycles,2059
ranging_channel_eco1,bench_dropped_samples,0
ranging_channel_eco1,cell_area_um2,373413
ranging_channel_eco1,core_area_um2,4.52972e+06
ranging_channel_eco1,die_area_um2,4.62472e+06
ranging_channel_eco1,excepted_endpoints,1438
ranging_channel_eco1,exceptions,25
ranging_channel_eco1,hold_slack_ns,0.135851
ranging_channel_eco1,max_delays_ns,102
ranging_channel_eco1,period_ns,12
ranging_channel_eco1,power_mw,63.2225
ranging_channel_eco1,setup_slack_ns,0
ranging_channel_eco1,synth_cells,29942
ranging_channel_eco1,timed_endpoints,28053
ranging_channel_eco1,wire_length_um,1.59708e+06
ranging_channel_eco2,bench_correlate_cycles,2059
ranging_channel_eco2,bench_dropped_samples,0
ranging_channel_eco2,cell_area_um2,373472
ranging_channel_eco2,core_area_um2,4.52972e+06
ranging_channel_eco2,die_area_um2,4.62472e+06
ranging_channel_eco2,excepted_endpoints,1438
ranging_channel_eco2,exceptions,30
ranging_channel_eco2,hold_slack_ns,0.067459
ranging_channel_eco2,max_delays_ns,102
ranging_channel_eco2,period_ns,12
ranging_channel_eco2,power_mw,63.2226
ranging_channel_eco2,setup_slack_ns,0
ranging_channel_eco2,synth_cells,29942
ranging_channel_eco2,timed_endpoints,41453
ranging_channel_eco2,wire_length_um,1.59737e+06
