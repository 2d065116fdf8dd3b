name,figure,value
llr_carrier,bench_lanes,1
llr_carrier,bench_window_cycles,1047
llr_carrier,cell_area_um2,4864.81
llr_carrier,core_area_um2,9993.72
llr_carrier,die_area_um2,10438.1
llr_carrier,excepted_endpoints,0
llr_carrier,exceptions,4
llr_carrier,hold_slack_ns,0.007955
llr_carrier,period_ns,0.889
llr_carrier,power_mw,19.0927
llr_carrier,setup_slack_ns,0.001022
llr_carrier,synth_cells,32471
llr_carrier,timed_endpoints,16226
llr_carrier,window_time,1047
llr_carrier,wire_length_um,146421
