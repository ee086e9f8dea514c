name,figure,value
tobago_dfe,bench_burst_from_ns,156661
tobago_dfe,bench_burst_to_ns,172074
tobago_dfe,bench_fft_cycles,1024
tobago_dfe,cell_area_um2,578810
tobago_dfe,core_area_um2,2.32277e+06
tobago_dfe,die_area_um2,2.39071e+06
tobago_dfe,excepted_endpoints,4394
tobago_dfe,exceptions,16
tobago_dfe,hold_slack_ns,0.067588
tobago_dfe,max_delays_ns,8.138
tobago_dfe,period_ns,8.138
tobago_dfe,power_mw,24.8373
tobago_dfe,setup_slack_ns,0.588798
tobago_dfe,synth_cells,26811
tobago_dfe,timed_endpoints,22135
tobago_dfe,wire_length_um,2.12007e+06
