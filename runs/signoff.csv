name,figure,value
asrc,bench_channel_sample_cycles,16
asrc,bench_phase_to_output_cycles,27
asrc,bench_steady_end_ns,2.22284e+06
asrc,bench_steady_start_ns,1.59736e+06
asrc,cell_area_um2,372370
asrc,core_area_um2,5.61978e+06
asrc,die_area_um2,5.8184e+06
asrc,excepted_endpoints,11414
asrc,exceptions,45
asrc,hold_slack_ns,0.101577
asrc,max_delays_ns,12
asrc,period_ns,12.056
asrc,power_mw,95.4524
asrc,setup_slack_ns,1.0858
asrc,synth_cells,24982
asrc,timed_endpoints,39371
asrc,wire_length_um,2.3679e+06
