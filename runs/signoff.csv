name,figure,value
asrc,bench_channel_sample_cycles,16
asrc,bench_phase_to_output_cycles,27
asrc,bench_steady_end_ns,2.22284e+06
asrc,bench_steady_start_ns,1.59736e+06
asrc,cell_area_um2,390203
asrc,core_area_um2,4.41358e+06
asrc,die_area_um2,4.59096e+06
asrc,excepted_endpoints,19200
asrc,exceptions,51
asrc,hold_slack_ns,0.1601
asrc,max_delays_ns,17.5
asrc,period_ns,12.056
asrc,power_mw,73.2436
asrc,setup_slack_ns,0.812612
asrc,synth_cells,25047
asrc,timed_endpoints,39857
asrc,wire_length_um,2.27491e+06
asrc_aes_polarity,bench_channel_sample_cycles,16
asrc_aes_polarity,bench_phase_to_output_cycles,27
asrc_aes_polarity,bench_steady_end_ns,2.22284e+06
asrc_aes_polarity,bench_steady_start_ns,1.59736e+06
asrc_aes_polarity,cell_area_um2,389930
asrc_aes_polarity,core_area_um2,5.54139e+06
asrc_aes_polarity,die_area_um2,5.73879e+06
asrc_aes_polarity,excepted_endpoints,19346
asrc_aes_polarity,exceptions,51
asrc_aes_polarity,hold_slack_ns,0.146873
asrc_aes_polarity,max_delays_ns,17.5
asrc_aes_polarity,period_ns,12.056
asrc_aes_polarity,power_mw,102.068
asrc_aes_polarity,setup_slack_ns,0.562808
asrc_aes_polarity,synth_cells,24794
asrc_aes_polarity,timed_endpoints,39383
asrc_aes_polarity,wire_length_um,2.45746e+06
