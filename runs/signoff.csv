name,figure,value
asrc,bench_channel_sample_cycles,16
asrc,bench_phase_to_output_cycles,27
asrc,bench_steady_end_ns,2.22284e+06
asrc,bench_steady_start_ns,1.59736e+06
asrc,cell_area_um2,383868
asrc,core_area_um2,5.54139e+06
asrc,die_area_um2,5.73879e+06
asrc,excepted_endpoints,11498
asrc,exceptions,47
asrc,hold_slack_ns,0.062619
asrc,max_delays_ns,17.5
asrc,period_ns,12.056
asrc,power_mw,98.6134
asrc,setup_slack_ns,0.674778
asrc,synth_cells,24914
asrc,timed_endpoints,39409
asrc,wire_length_um,2.52409e+06
