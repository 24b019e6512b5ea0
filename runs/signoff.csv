name,figure,value
arcus_spp,bench_latency_cycles,27
arcus_spp,bench_samples_per_cycle,1
arcus_spp,cell_area_um2,878910
arcus_spp,core_area_um2,2.89817e+06
arcus_spp,die_area_um2,2.97754e+06
arcus_spp,excepted_endpoints,9359
arcus_spp,exceptions,12
arcus_spp,hold_slack_ns,0.051405
arcus_spp,latency_spread_cycles,0
arcus_spp,max_delays_ns,8
arcus_spp,period_ns,8.51
arcus_spp,power_mw,58.9461
arcus_spp,setup_slack_ns,0.074449
arcus_spp,synth_cells,112184
arcus_spp,timed_endpoints,26463
arcus_spp,wire_length_um,2.36674e+06
