name,figure,value
arcus_spp,bench_latency_cycles,27
arcus_spp,bench_samples_per_cycle,1
arcus_spp,cell_area_um2,762698
arcus_spp,core_area_um2,2.64923e+06
arcus_spp,die_area_um2,2.72514e+06
arcus_spp,excepted_endpoints,9399
arcus_spp,exceptions,12
arcus_spp,hold_slack_ns,0.057312
arcus_spp,latency_spread_cycles,0
arcus_spp,max_delays_ns,8
arcus_spp,period_ns,8.51
arcus_spp,power_mw,55.932
arcus_spp,setup_slack_ns,0.163419
arcus_spp,synth_cells,81384
arcus_spp,timed_endpoints,26583
arcus_spp,wire_length_um,1.88456e+06
