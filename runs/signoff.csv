name,figure,value
redshank,bench_hist_samples_per_word,8
redshank,bench_lane_symbols_per_word,48
redshank,bench_lane_trigger_latency,4
redshank,cell_area_um2,3963.38
redshank,core_area_um2,89136.5
redshank,die_area_um2,90497
redshank,excepted_endpoints,208
redshank,exceptions,22
redshank,hold_slack_ns,0.011294
redshank,max_delays_ns,2.6667
redshank,period_ns,0.8889
redshank,power_mw,246.631
redshank,setup_slack_ns,0.019845
redshank,synth_cells,12562
redshank,timed_endpoints,30773
redshank,wire_length_um,464541
redshank_1_2,bench_hist_samples_per_word,8
redshank_1_2,bench_lane_symbols_per_word,48
redshank_1_2,bench_lane_trigger_latency,4
redshank_1_2,cell_area_um2,4011.1
redshank_1_2,core_area_um2,89136.5
redshank_1_2,die_area_um2,90497
redshank_1_2,excepted_endpoints,208
redshank_1_2,exceptions,22
redshank_1_2,hold_slack_ns,0.011292
redshank_1_2,max_delays_ns,2.6667
redshank_1_2,period_ns,0.8889
redshank_1_2,power_mw,246.646
redshank_1_2,setup_slack_ns,0.019825
redshank_1_2,synth_cells,12577
redshank_1_2,timed_endpoints,30779
redshank_1_2,wire_length_um,465411
redshank_1_3,bench_hist_samples_per_word,8
redshank_1_3,bench_lane_symbols_per_word,48
redshank_1_3,bench_lane_trigger_latency,4
redshank_1_3,cell_area_um2,4011.1
redshank_1_3,core_area_um2,89136.5
redshank_1_3,die_area_um2,90497
redshank_1_3,excepted_endpoints,208
redshank_1_3,exceptions,22
redshank_1_3,hold_slack_ns,0.011292
redshank_1_3,max_delays_ns,2.6667
redshank_1_3,period_ns,0.8889
redshank_1_3,power_mw,246.618
redshank_1_3,setup_slack_ns,0.019825
redshank_1_3,synth_cells,12536
redshank_1_3,timed_endpoints,30779
redshank_1_3,wire_length_um,465584
redshank_2_0,bench_hist_samples_per_word,8
redshank_2_0,bench_lane_symbols_per_word,48
redshank_2_0,bench_lane_trigger_latency,4
redshank_2_0,cell_area_um2,4010.9
redshank_2_0,core_area_um2,89136.5
redshank_2_0,die_area_um2,90497
redshank_2_0,excepted_endpoints,208
redshank_2_0,exceptions,22
redshank_2_0,hold_slack_ns,0.007307
redshank_2_0,max_delays_ns,2.6667
redshank_2_0,period_ns,0.8889
redshank_2_0,power_mw,220.101
redshank_2_0,setup_slack_ns,0.016657
redshank_2_0,synth_cells,12536
redshank_2_0,timed_endpoints,30779
redshank_2_0,wire_length_um,477846
redshank_3_0,bench_hist_samples_per_word,8
redshank_3_0,bench_lane_symbols_per_word,48
redshank_3_0,bench_lane_trigger_latency,4
redshank_3_0,cell_area_um2,4062.99
redshank_3_0,core_area_um2,89136.5
redshank_3_0,die_area_um2,90497
redshank_3_0,excepted_endpoints,208
redshank_3_0,exceptions,22
redshank_3_0,hold_slack_ns,0.003022
redshank_3_0,max_delays_ns,2.4999
redshank_3_0,period_ns,0.8333
redshank_3_0,power_mw,230.729
redshank_3_0,setup_slack_ns,0.004382
redshank_3_0,synth_cells,12631
redshank_3_0,timed_endpoints,30802
redshank_3_0,wire_length_um,463312
redshank_eco,bench_hist_samples_per_word,8
redshank_eco,bench_lane_symbols_per_word,48
redshank_eco,bench_lane_trigger_latency,4
redshank_eco,cell_area_um2,3965.1
redshank_eco,core_area_um2,89136.5
redshank_eco,die_area_um2,90497
redshank_eco,excepted_endpoints,208
redshank_eco,exceptions,22
redshank_eco,hold_slack_ns,0.011294
redshank_eco,max_delays_ns,2.6667
redshank_eco,period_ns,0.8889
redshank_eco,power_mw,246.639
redshank_eco,setup_slack_ns,0.019845
redshank_eco,synth_cells,12577
redshank_eco,timed_endpoints,30776
redshank_eco,wire_length_um,465099
redshank_lane,bench_lane_samples_per_word,8
redshank_lane,bench_lane_symbols_per_word,48
redshank_lane,bench_lane_trigger_latency,4
redshank_lane,cell_area_um2,5329.15
redshank_lane,core_area_um2,8000.77
redshank_lane,die_area_um2,8472.35
redshank_lane,excepted_endpoints,1608
redshank_lane,exceptions,19
redshank_lane,hold_slack_ns,0.004921
redshank_lane,max_delays_ns,3.5702
redshank_lane,period_ns,0.8889
redshank_lane,power_mw,15.6747
redshank_lane,setup_slack_ns,0.065216
redshank_lane,synth_cells,25161
redshank_lane,timed_endpoints,45249
redshank_lane,wire_length_um,171165
redshank_lane_1_2,bench_lane_samples_per_word,8
redshank_lane_1_2,bench_lane_symbols_per_word,48
redshank_lane_1_2,bench_lane_trigger_latency,4
redshank_lane_1_2,cell_area_um2,5362.51
redshank_lane_1_2,core_area_um2,8000.77
redshank_lane_1_2,die_area_um2,8472.35
redshank_lane_1_2,excepted_endpoints,1608
redshank_lane_1_2,exceptions,19
redshank_lane_1_2,hold_slack_ns,0.004901
redshank_lane_1_2,max_delays_ns,3.5702
redshank_lane_1_2,period_ns,0.8889
redshank_lane_1_2,power_mw,15.6753
redshank_lane_1_2,setup_slack_ns,0.065216
redshank_lane_1_2,synth_cells,25161
redshank_lane_1_2,timed_endpoints,45249
redshank_lane_1_2,wire_length_um,171353
redshank_lane_1_3,bench_lane_samples_per_word,8
redshank_lane_1_3,bench_lane_symbols_per_word,48
redshank_lane_1_3,bench_lane_trigger_latency,4
redshank_lane_1_3,cell_area_um2,5362.51
redshank_lane_1_3,core_area_um2,8000.77
redshank_lane_1_3,die_area_um2,8472.35
redshank_lane_1_3,excepted_endpoints,1608
redshank_lane_1_3,exceptions,19
redshank_lane_1_3,hold_slack_ns,0.004893
redshank_lane_1_3,max_delays_ns,3.5702
redshank_lane_1_3,period_ns,0.8889
redshank_lane_1_3,power_mw,15.6719
redshank_lane_1_3,setup_slack_ns,0.065215
redshank_lane_1_3,synth_cells,24726
redshank_lane_1_3,timed_endpoints,45249
redshank_lane_1_3,wire_length_um,171602
redshank_lane_2_0,bench_lane_samples_per_word,8
redshank_lane_2_0,bench_lane_symbols_per_word,48
redshank_lane_2_0,bench_lane_trigger_latency,4
redshank_lane_2_0,cell_area_um2,5400.69
redshank_lane_2_0,core_area_um2,8000.77
redshank_lane_2_0,die_area_um2,8472.35
redshank_lane_2_0,excepted_endpoints,1624
redshank_lane_2_0,exceptions,19
redshank_lane_2_0,hold_slack_ns,0.00565
redshank_lane_2_0,max_delays_ns,3.5702
redshank_lane_2_0,period_ns,0.8889
redshank_lane_2_0,power_mw,12.3581
redshank_lane_2_0,setup_slack_ns,0.029477
redshank_lane_2_0,synth_cells,25562
redshank_lane_2_0,timed_endpoints,45744
redshank_lane_2_0,wire_length_um,181577
redshank_lane_3_0,bench_lane_samples_per_word,8
redshank_lane_3_0,bench_lane_symbols_per_word,48
redshank_lane_3_0,bench_lane_trigger_latency,4
redshank_lane_3_0,cell_area_um2,5380.54
redshank_lane_3_0,core_area_um2,8000.77
redshank_lane_3_0,die_area_um2,8472.35
redshank_lane_3_0,excepted_endpoints,1528
redshank_lane_3_0,exceptions,17
redshank_lane_3_0,hold_slack_ns,0.006894
redshank_lane_3_0,max_delays_ns,3.3532
redshank_lane_3_0,period_ns,0.8333
redshank_lane_3_0,power_mw,13.5418
redshank_lane_3_0,setup_slack_ns,0.030307
redshank_lane_3_0,synth_cells,25971
redshank_lane_3_0,timed_endpoints,45756
redshank_lane_3_0,wire_length_um,176555
