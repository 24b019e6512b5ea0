name,figure,value
arcus_spp,bench_latency_cycles,27
arcus_spp,bench_samples_per_cycle,1
arcus_spp,cell_area_um2,749177
arcus_spp,core_area_um2,2.64923e+06
arcus_spp,die_area_um2,2.72514e+06
arcus_spp,excepted_endpoints,9403
arcus_spp,exceptions,12
arcus_spp,hold_slack_ns,0.052533
arcus_spp,latency_spread_cycles,0
arcus_spp,max_delays_ns,8
arcus_spp,period_ns,8.51
arcus_spp,power_mw,55.7579
arcus_spp,setup_slack_ns,0.091737
arcus_spp,synth_cells,81372
arcus_spp,timed_endpoints,26583
arcus_spp,wire_length_um,1.89947e+06
