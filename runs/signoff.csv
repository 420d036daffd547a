name,figure,value
ofec_decoder,bench_throughput_mbps,16000
ofec_decoder,cell_area_um2,842.185
ofec_decoder,core_area_um2,211994
ofec_decoder,die_area_um2,214022
ofec_decoder,excepted_endpoints,2094
ofec_decoder,exceptions,17
ofec_decoder,hold_slack_ns,0.000935
ofec_decoder,max_delays_ns,51
ofec_decoder,period_ns,1
ofec_decoder,power_mw,338.121
ofec_decoder,setup_slack_ns,0.007212
ofec_decoder,synth_cells,2382
ofec_decoder,timed_endpoints,6868
ofec_decoder,wire_length_um,154189
ofec_engine,bench_throughput_mbps,16000
ofec_engine,cell_area_um2,5527.9
ofec_engine,core_area_um2,28742.4
ofec_engine,die_area_um2,29305.8
ofec_engine,excepted_endpoints,216
ofec_engine,exceptions,16
ofec_engine,hold_slack_ns,0.002351
ofec_engine,max_delays_ns,1
ofec_engine,period_ns,1
ofec_engine,power_mw,55.8298
ofec_engine,setup_slack_ns,0.008448
ofec_engine,synth_cells,32327
ofec_engine,timed_endpoints,48805
ofec_engine,wire_length_um,442746
