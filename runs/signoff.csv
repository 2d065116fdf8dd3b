name,figure,value
llr_carrier,bench_lanes,1
llr_carrier,bench_window_cycles,1047
llr_carrier,cell_area_um2,4886.41
llr_carrier,core_area_um2,9993.72
llr_carrier,die_area_um2,10438.1
llr_carrier,excepted_endpoints,0
llr_carrier,exceptions,3
llr_carrier,hold_slack_ns,0.004233
llr_carrier,period_ns,0.889
llr_carrier,power_mw,19.1627
llr_carrier,setup_slack_ns,0.011096
llr_carrier,synth_cells,32471
llr_carrier,timed_endpoints,20215
llr_carrier,window_time,1047
llr_carrier,wire_length_um,146193
llr_top,bench_combine_latency,3
llr_top,cell_area_um2,4521.39
llr_top,core_area_um2,74895.1
llr_top,die_area_um2,76099.2
llr_top,excepted_endpoints,6
llr_top,exceptions,5
llr_top,hold_slack_ns,0.003921
llr_top,max_delays_ns,0.889
llr_top,period_ns,0.889
llr_top,power_mw,111.111
llr_top,setup_slack_ns,0.014009
llr_top,synth_cells,22628
llr_top,timed_endpoints,36176
llr_top,wire_length_um,292188
