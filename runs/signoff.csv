name,figure,value
fsi_core,bench_bist_cycles,10253
fsi_core,bench_distance_cycles,12766
fsi_core,bench_frame_cycles,16
fsi_core,bench_power_from_ns,17879
fsi_core,bench_power_to_ns,968122
fsi_core,bench_resample_latency_cycles,32
fsi_core,cell_area_um2,672418
fsi_core,core_area_um2,2.73608e+06
fsi_core,die_area_um2,2.73608e+06
fsi_core,excepted_endpoints,20426
fsi_core,exceptions,25
fsi_core,hold_slack_ns,0.120494
fsi_core,max_delays_ns,63.34
fsi_core,period_ns,8.68
fsi_core,power_mw,27.708
fsi_core,setup_slack_ns,0.475707
fsi_core,synth_cells,31000
fsi_core,timed_endpoints,54919
fsi_core,wire_length_um,2.14189e+06
radome_fsi,bench_bist_cycles,10253
radome_fsi,bench_distance_cycles,12766
radome_fsi,bench_frame_cycles,16
radome_fsi,bench_power_from_ns,17879
radome_fsi,bench_power_to_ns,968122
radome_fsi,bench_resample_latency_cycles,32
radome_fsi,cell_area_um2,228.614
radome_fsi,core_area_um2,2.96985e+06
radome_fsi,die_area_um2,6.24906e+06
radome_fsi,excepted_endpoints,160
radome_fsi,exceptions,19
radome_fsi,hold_slack_ns,0.480393
radome_fsi,max_delays_ns,80.3
radome_fsi,multicycles,3
radome_fsi,period_ns,8.68
radome_fsi,power_mw,44.1802
radome_fsi,resample_latency_spread_cycles,0
radome_fsi,setup_slack_ns,1.57468
radome_fsi,synth_cells,0
radome_fsi,timed_endpoints,124
radome_fsi,wire_length_um,7155.4
