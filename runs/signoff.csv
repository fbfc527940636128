name,figure,value
sunshiner_srs,bench_lanes,2
sunshiner_srs,bench_search_cycles,15966
sunshiner_srs,bench_stream_cycles,15964
sunshiner_srs,cell_area_um2,15645.1
sunshiner_srs,core_area_um2,34643.9
sunshiner_srs,die_area_um2,36317.5
sunshiner_srs,excepted_endpoints,350
sunshiner_srs,exceptions,13
sunshiner_srs,hold_slack_ns,0.009422
sunshiner_srs,lane_search_cycles,31932
sunshiner_srs,lane_stream_cycles,31928
sunshiner_srs,max_delays_ns,0.952
sunshiner_srs,period_ns,0.952
sunshiner_srs,power_mw,167.259
sunshiner_srs,setup_slack_ns,0.033282
sunshiner_srs,synth_cells,98462
sunshiner_srs,timed_endpoints,59004
sunshiner_srs,wire_length_um,717030
sunshiner_srs_1_1,bench_lanes,2
sunshiner_srs_1_1,bench_search_cycles,15966
sunshiner_srs_1_1,bench_stream_cycles,15964
sunshiner_srs_1_1,cell_area_um2,15645.1
sunshiner_srs_1_1,core_area_um2,34643.9
sunshiner_srs_1_1,die_area_um2,36317.5
sunshiner_srs_1_1,excepted_endpoints,354
sunshiner_srs_1_1,exceptions,13
sunshiner_srs_1_1,hold_slack_ns,0.009422
sunshiner_srs_1_1,lane_search_cycles,31932
sunshiner_srs_1_1,lane_stream_cycles,31928
sunshiner_srs_1_1,max_delays_ns,0.952
sunshiner_srs_1_1,period_ns,0.952
sunshiner_srs_1_1,power_mw,167.261
sunshiner_srs_1_1,setup_slack_ns,0.033284
sunshiner_srs_1_1,synth_cells,100529
sunshiner_srs_1_1,timed_endpoints,59018
sunshiner_srs_1_1,wire_length_um,718265
sunshiner_srs_1_2,bench_lanes,2
sunshiner_srs_1_2,bench_search_cycles,15966
sunshiner_srs_1_2,bench_stream_cycles,15964
sunshiner_srs_1_2,cell_area_um2,15645.1
sunshiner_srs_1_2,core_area_um2,34643.9
sunshiner_srs_1_2,die_area_um2,36317.5
sunshiner_srs_1_2,excepted_endpoints,354
sunshiner_srs_1_2,exceptions,13
sunshiner_srs_1_2,hold_slack_ns,0.01001
sunshiner_srs_1_2,lane_search_cycles,31932
sunshiner_srs_1_2,lane_stream_cycles,31928
sunshiner_srs_1_2,max_delays_ns,0.952
sunshiner_srs_1_2,period_ns,0.952
sunshiner_srs_1_2,power_mw,165.848
sunshiner_srs_1_2,setup_slack_ns,0.032753
sunshiner_srs_1_2,synth_cells,100529
sunshiner_srs_1_2,timed_endpoints,59018
sunshiner_srs_1_2,wire_length_um,718265
sunshiner_srs_2_0,bench_lanes,2
sunshiner_srs_2_0,bench_search_cycles,15966
sunshiner_srs_2_0,bench_stream_cycles,15964
sunshiner_srs_2_0,cell_area_um2,16254.1
sunshiner_srs_2_0,core_area_um2,31055.1
sunshiner_srs_2_0,die_area_um2,32640.7
sunshiner_srs_2_0,excepted_endpoints,354
sunshiner_srs_2_0,exceptions,12
sunshiner_srs_2_0,hold_slack_ns,0.017215
sunshiner_srs_2_0,lane_search_cycles,31932
sunshiner_srs_2_0,lane_stream_cycles,31928
sunshiner_srs_2_0,max_delays_ns,0.952
sunshiner_srs_2_0,period_ns,0.952
sunshiner_srs_2_0,power_mw,165.84
sunshiner_srs_2_0,setup_slack_ns,0.033581
sunshiner_srs_2_0,synth_cells,100529
sunshiner_srs_2_0,timed_endpoints,73055
sunshiner_srs_2_0,wire_length_um,696577
sunshiner_srs_2_1,bench_lanes,2
sunshiner_srs_2_1,bench_search_cycles,15966
sunshiner_srs_2_1,bench_stream_cycles,15964
sunshiner_srs_2_1,cell_area_um2,16351.2
sunshiner_srs_2_1,core_area_um2,31055.1
sunshiner_srs_2_1,die_area_um2,32640.7
sunshiner_srs_2_1,excepted_endpoints,354
sunshiner_srs_2_1,exceptions,12
sunshiner_srs_2_1,hold_slack_ns,0.018222
sunshiner_srs_2_1,lane_search_cycles,31932
sunshiner_srs_2_1,lane_stream_cycles,31928
sunshiner_srs_2_1,max_delays_ns,0.87
sunshiner_srs_2_1,period_ns,0.87
sunshiner_srs_2_1,power_mw,174.273
sunshiner_srs_2_1,setup_slack_ns,0.014782
sunshiner_srs_2_1,synth_cells,100336
sunshiner_srs_2_1,timed_endpoints,73055
sunshiner_srs_2_1,wire_length_um,683660
sunshiner_srs_3_0,bench_lanes,2
sunshiner_srs_3_0,bench_search_cycles,15966
sunshiner_srs_3_0,bench_stream_cycles,15964
sunshiner_srs_3_0,cell_area_um2,16155.5
sunshiner_srs_3_0,core_area_um2,32886.9
sunshiner_srs_3_0,die_area_um2,34518
sunshiner_srs_3_0,excepted_endpoints,354
sunshiner_srs_3_0,exceptions,12
sunshiner_srs_3_0,hold_slack_ns,0.013622
sunshiner_srs_3_0,lane_search_cycles,31932
sunshiner_srs_3_0,lane_stream_cycles,31928
sunshiner_srs_3_0,max_delays_ns,0.952
sunshiner_srs_3_0,period_ns,0.952
sunshiner_srs_3_0,power_mw,174.27
sunshiner_srs_3_0,setup_slack_ns,0.033969
sunshiner_srs_3_0,synth_cells,99399
sunshiner_srs_3_0,timed_endpoints,71274
sunshiner_srs_3_0,wire_length_um,680907
