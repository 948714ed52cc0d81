name,figure,value
emgc_chip,bench_block_cycles,49452
emgc_chip,bench_idle_from_ns,4.5725e+06
emgc_chip,bench_idle_to_ns,4.5925e+06
emgc_chip,bench_load_from_ns,1.78126e+06
emgc_chip,bench_load_to_ns,2.5813e+06
emgc_chip,bench_phase_coding_from_ns,1.8768e+06
emgc_chip,bench_phase_coding_to_ns,2.26405e+06
emgc_chip,bench_phase_fill_from_ns,2.26405e+06
emgc_chip,bench_phase_fill_to_ns,2.5813e+06
emgc_chip,bench_phase_spatial_from_ns,1.78126e+06
emgc_chip,bench_phase_spatial_to_ns,1.8768e+06
emgc_chip,bench_power_from_ns,1.8768e+06
emgc_chip,bench_power_to_ns,2.26405e+06
emgc_chip,cell_area_um2,856101
emgc_chip,core_area_um2,7.26135e+06
emgc_chip,die_area_um2,1.17026e+07
emgc_chip,die_aspect,1
emgc_chip,excepted_endpoints,12020
emgc_chip,exceptions,19
emgc_chip,hold_slack_ns,0.111961
emgc_chip,max_delays_ns,19.7656
emgc_chip,period_ns,9.76562
emgc_chip,power_mw,77.3391
emgc_chip,setup_slack_ns,0.357255
emgc_chip,synth_cells,43953
emgc_chip,timed_endpoints,32133
emgc_chip,wire_length_um,3.49605e+06
emgc_chip_b1,bench_block_cycles,49452
emgc_chip_b1,bench_idle_from_ns,4.5725e+06
emgc_chip_b1,bench_idle_to_ns,4.5925e+06
emgc_chip_b1,bench_phase_coding_from_ns,1.8768e+06
emgc_chip_b1,bench_phase_coding_to_ns,2.26405e+06
emgc_chip_b1,bench_phase_fill_from_ns,2.26405e+06
emgc_chip_b1,bench_phase_fill_to_ns,2.5813e+06
emgc_chip_b1,bench_phase_spatial_from_ns,1.78126e+06
emgc_chip_b1,bench_phase_spatial_to_ns,1.8768e+06
emgc_chip_b1,bench_power_from_ns,1.8768e+06
emgc_chip_b1,bench_power_to_ns,2.26405e+06
emgc_chip_b1,cell_area_um2,858556
emgc_chip_b1,core_area_um2,7.26135e+06
emgc_chip_b1,die_area_um2,1.17026e+07
emgc_chip_b1,die_aspect,1
emgc_chip_b1,excepted_endpoints,12458
emgc_chip_b1,exceptions,20
emgc_chip_b1,hold_slack_ns,0.081278
emgc_chip_b1,max_delays_ns,19.7656
emgc_chip_b1,period_ns,9.76562
emgc_chip_b1,power_mw,76.6075
emgc_chip_b1,setup_slack_ns,0.154286
emgc_chip_b1,synth_cells,43861
emgc_chip_b1,timed_endpoints,32448
emgc_chip_b1,wire_length_um,3.47124e+06
