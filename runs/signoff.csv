name,figure,value
tobago_dfe,bench_burst_from_ns,156661
tobago_dfe,bench_burst_to_ns,172074
tobago_dfe,bench_fft_cycles,1024
tobago_dfe,cell_area_um2,578311
tobago_dfe,core_area_um2,2.32277e+06
tobago_dfe,die_area_um2,2.39071e+06
tobago_dfe,excepted_endpoints,4412
tobago_dfe,exceptions,16
tobago_dfe,hold_slack_ns,0.057655
tobago_dfe,max_delays_ns,8.138
tobago_dfe,period_ns,8.138
tobago_dfe,power_mw,24.9418
tobago_dfe,setup_slack_ns,0.593789
tobago_dfe,synth_cells,26886
tobago_dfe,timed_endpoints,22143
tobago_dfe,wire_length_um,2.068e+06
